Minimum-length reset runs
=========================

Since the bench holds each reset for its specified minimum (16 ``clk`` and 8 ``cfg_clk`` cycles), both
``resets_min`` runs had failed on both kits (runs signoff-2 and signoff-3). Every candidate matched,
but the counters read high after a core reset:

.. code-block:: text

   BENCH FAIL at clk cycle 12860, cfg_clk cycle 6430: DROPPED reads 5, expected 0
   BENCH FAIL at clk cycle 12878, cfg_clk cycle 6439: FRAMING reads 28, expected 0
   BENCH FAIL at clk cycle 12924, cfg_clk cycle 6462: candidate 027e574a with none due

Seed 9 (``cfg_ratio`` 2.05, jitter 3) failed the same way (DROPPED 8, FRAMING 28), and on IHP the
counter read right after the reset had given 27.

Cause
-----

A copy of the bench with a monitor on the input stage showed that every failure lay in the last
part of the test, where ``scan_mode`` is 1 and the reset synchronizers are bypassed. The test puts a
word with ``hit_eor`` at the port in the cycle in which ``rst_n`` rises, and then sends valid hits
with random layers until it has polled STATUS:

.. code-block:: text

   12736 core_reset 1          rst_n 0, scan mode
   12737 core_ready 0
   12742 request 1             reload request from the configuration side, inside the reset
   12752 core_reset 0          rst_n 1, no synchronizer in scan mode
   12753 core_ready 1          loaded at the first edge out of reset
   12753 eor seen active       the hit_eor of cycle 12752 is the region boundary
   12754 discard 0             framing window, then hits taken and counted

At the minimum length the reload request has passed the core's synchronizer well before the reset
ends (about 4 ``cfg_clk`` plus 3 ``clk`` cycles, against 16), so the core loads at its first edge
out of reset. In scan mode that is the edge that takes the port word of the cycle in which ``rst_n``
rises. The RTL follows the specified rule (hits only from the region after the first ``hit_eor``
after the load); the bench had assumed that the load could not come before it saw STATUS ready,
and counted nothing until then. With the 4-cycle reset held before, the request came too late for
that edge, which hid the case. In functional mode the synchronizer keeps the core in reset for two
more cycles, so the word of the release cycle is always discarded there.

Rule and fix
------------

The specification (section Core reset) and the interface (sections Resets and the table of cases)
now state when the load comes: after a reset of the minimum length with the configuration side idle,
at the first edge out of reset, which is two ``clk`` cycles after ``rst_n`` rises in functional mode
and the same cycle in scan mode. A ``hit_eor`` judged from then on is the boundary. The bench applies
the reload at that cycle when the reset was at least the minimum, no commit was open and the
configuration side had been out of reset for more than 16 ``cfg_clk`` cycles; otherwise it keeps
the old bookkeeping and sends no ``hit_eor`` until the reload is seen. The word with ``hit_eor`` is
now placed 0 cycles (``core_reset``, discarded in reset), 2 cycles (``core_reset``, the boundary),
1 cycle (``resets_min``, the last cycle in reset) and, in scan mode, 0 cycles (the boundary) after
``rst_n`` rises. The counter read right after the reset is judged against the events logged so far,
and may still be refused while the core is not ready. The RTL is unchanged.

Results
-------

On the RTL with the asap7 wrappers, in a bench build of our own with the same command line as
sign-off's, ``resets_min`` passed at seeds 1 to 14 (with ratios 2.00 to 2.05 and jitter 0 to 3) and
at the two seeds of the design files, and ``core_reset`` at seeds 1 to 14.

Sign-off's function checks at commit 53c008e (``--only lock,design,bench,coverage,mutants``, run
fn-1) then passed on both levels with the pending rows of the two runs removed:

.. list-table::
   :header-rows: 1

   * - check
     - gadwall_asap7
     - gadwall_ihp
   * - bench runs
     - 16 of 16
     - 16 of 16
   * - line and branch coverage
     - 100% and 100%
     - 100% and 100%
   * - mutants caught, all and control
     - 96.7% and 85%
     - 100% and 85%

Sign-off's gate-level runs (``--only gatesim``, run gs-1, on the synthesized netlists of the same
RTL) passed 24 of 24 on both levels, the two ``resets_min`` runs among them.

The survivors are the candidate queue's three control mutants of run signoff-2 (lines 131 and 155)
and, on ASAP7, one more at line 131 (the rank index compare stuck at 1). They are the subject of the
candidate-queue record.
