# Netlist names and plans that both layouts rely on

# outline
set outline_aspect 0.75
set notch_width_share 0.40
set notch_height_share 0.35
set start_utilization 0.58
# The scan netlist fills the L within a point of the plan, and the routed block no more than the
# placement density (place_density, in each block's setup).
set start_utilization_min 0.57
set start_utilization_max 0.59

# core clock grade of the constraints: empty for the released levels
set grade ""

# accumulator flops, with the row and the mask bit taken from the instance name
set accumulator_flops {core.accumulator.bank*.row_bank.masks*}
set accumulator_flop_regex {bank\[(\d+)\]\.row_bank\.masks\[(\d+)\]}
set accumulator_layers 6
set accumulator_bins 32
set west_arm_bins 23

# synchronizer stages that stay plain flops
set plain_flops {*_sync.stage1 *_reset_sync.sync.stage1 *_reset_sync.sync.stage2}

# units outside the accumulator grid, by where they sit
set band_units {core.peak_finder.* core.candidate_queue.* config_slave.* core_control.* *_reset_sync.*}
set column_units {core.input_stage.* core.front0.* core.front1.* core.slice*}

# pins
# The floorplan copies every signal pin from release 1.2's abstract of the level. The plan below
# gives the edge and the stretch of it, as shares of its length, that the checks hold each port to.
set pin_abstract footprint/$level.lef
set pin_plan {
  {hit_*}                       left   0.30 0.70
  {cand_*}                      right  0.05 0.60
  {s_axi_* cfg_clk cfg_rst_n}   bottom 0.02 0.42
  {clk rst_n scan_*}            bottom 0.46 0.96
}

# pipeline stages for the timing report, by their end registers
set pipeline_stages {
  "input register"        {core.input_stage.*}
  "row-value front end"   {core.front0.* core.front1.*}
  "row slice"             {core.slice*}
  "accumulator"           {core.accumulator.*}
  "row scanner"           {core.row_scanner.*}
  "peak finder"           {core.peak_finder.*}
  "candidate queue"       {core.candidate_queue.*}
  "configuration"         {config_slave.* core_control.*}
}

# scan chains: seven on clk and one on cfg_clk, stitched after the first global placement
set scan_chains 8
set scan_chain_clocks {clk clk clk clk clk clk clk cfg_clk}
set scan_balance 0.10
