Engine rebuilt: arrays mapped early, one clock tree, SRAM clock buffers on straps
================================================================================

Engine RTL of commit 28ec28e (unchanged), the synthesis script of commit
47bc50c and the engine's flow scripts of commit b85da14, built from synthesis
in a build folder of its own (``make -f flow/flow.mk engine-abstract
BUILD_DIR=build/e3 NUM_CORES=10``), then ``signoff run
signoff/spgemm_engine.toml -D work=build/e3/engine --record``. The top's
databases of runs cts-7 and cts-8 still read the views of run route-3.

What changed against run route-3
--------------------------------

- Synthesis maps the register arrays to flip-flops ahead of ``synth``
  (run rtl-1), so that the rtl check can match every register.
- One clock tree for the 158 clock gates and the registers
  (``-no_insertion_delay``), balanced after legalization
  (``flow/clock_balance.tcl``), where the tree builder had given the gates a
  tree of their own.
- Each SRAM clock buffer stands on the first M5 strap clear of its macro.
- Clock gates with less than 30 ps of enable slack are clocked a buffer later;
  the repairs keep margins (setup 10 ps, hold 15 ps, slew 20%).

Stages
------

==========================  ==================================================
stage                       result
==========================  ==================================================
clock tree (8 min)          setup +8.3 ps, hold +14.8 ps; 870 balancing
                            buffers, 8 clock-gate delay buffers, 2,842 hold
                            buffers (976 in run route-3)
global route (8 min)        no overflow, 577 mm of wire
detailed route (80 min,     0 violations after 5 passes, 0 antenna
10 threads, 24 GB)          violations
ECO (threshold swaps)       setup -74.9 to -34.0 ps (TNS -78.5 ps) with 128
                            cells to SLVT; hold -2.7 ps
final                       147,679 instances: 83,564 fill, 3,785 taps,
                            10,805 flip-flops, 158 clock gates
views                       register insertion 212.8 to 358.1 ps (slow),
                            125.3 to 207.6 ps (fast)
==========================  ==================================================

The setup miss is again a clock gate's enable in the hash accumulator::

    u_hash_accum/probe_read[1] -> u_hash_accum/_42384_/ENA (clock gating check)
      clock network delay (launch)     431.7
      ... place6344/Y (BUFx10)  69.1, _23716_/Y (OA211x2) 211.0
      clock network delay (capture)    348.7
      library setup time               -77.7
      slack (VIOLATED)                 -34.0

On one tree a gate is clocked ahead of its registers by its own branch (about
80 ps at the slow corner), and its enable has that much less of the cycle.
The 30 ps margin at the tree was not enough for what routing took from this
path.

Sign-off
--------

``signoff run signoff/spgemm_engine.toml -D work=build/e3/engine -j 6
--record`` (40 minutes)::

    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 35 pins over; worst u_hash_accum/_33728_/A2 0.5124 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.03403 ns (at least 0), u_hash_accum/probe_read[1]$_SDFFE_PN0P_/QN
            to u_hash_accum/_42384_/ENA; 5 of 22508 endpoints miss, by 0.07851 ns in all
    FAIL  ir           0 of 2 items passed
            fail drop/VSS: 0.54771 % (at most 0.4), 3.83 mV at u_hash_accum/bank[3].u_key/u_macro
            fail drop/VDD: 0.49043 % (at most 0.4), 3.43 mV at clock_balance_767
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 2 of 33514 compare points rest on 20000 random cycles
    SIGNOFF FAIL spgemm_engine (not signed off): 24 passed; failed: ir, slack, electrical

Hold passes (+6.9 ps), and so do the rtl check that failed in run route-3 and
the clock checks on the one tree. Against run route-3, setup moved from -50.1
to -34.0 ps, the slew misses at SS from 90 pins to 35, and the worst drop from
0.567% at the SRAM clock buffers to 0.548% at an SRAM's supply; the power
estimate rose from 68.0 to 73.0 mW, with the balancing buffers of the tree.
The pending list then named its rows by check alone, which the sign-off takes
as the project's own; they now carry the level's name.

The scan flush of the final netlist (``make -f flow/flow.mk engine-scan
BUILD_DIR=build/e3``)::

    final: PASS: chains of 5402 and 5403 flops, 4001 bits compared
    broken: FAIL: 1025 of 4001 bits wrong

Not run here: the top on these views.
