# Kit and stage settings of gadwall_asap7_fast, the 1.2 GHz speed grade of gadwall_asap7
# The grade shares the kit, the outline, the blockages and the pins of gadwall_asap7, and differs
# in the core clock of its constraints and in the room that its netlist may take in the L.

source $flow_dir/gadwall_asap7/setup.tcl

# constraints: the 1.2 GHz core clock and 600 MHz configuration clock of the kit's figures
set grade fast

# utilization
# On the fixed outline the grade's netlist may fill at most 63% of the L at the start and 70%
# after routing (the specification's section on the speed grade).
set start_utilization_max 0.63
set place_density 0.70
