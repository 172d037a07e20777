Run route-29: the engine with split clock leaves, names in conflict
=====================================================================

The layout of run route-28 again from the floorplan, with the SRAM grid's
halo at 0.5 um above and below each macro and the clock leaves split after
the tree (``flow/clock_split.tcl``). The split took 11 leaves, 9 of them on
the sorter's gated ``a_fifo`` clocks beside the east run buffer::

  cts: leaf clknet_3_3__leaf_u_sorter\/_09128_ split, 9 registers over 103.9 um into 3 groups
  cts: 11 leaf nets split by 26 buffers

After the tree setup read +18.7 ps and hold +14.5 ps, and after the global
route's repair +12.0 ps and +15.0 ps, with no overflow. Detailed routing
reached 0 violations in round 11. The ECO stage ended at +5.3 ps and
+11.1 ps. In sign-off the clock slew passed (clocks, 10 of 10 items), and so
did setup and hold, but each split buffer and its net were both named
``clock_split_N``, which the netlist cannot hold::

  ERROR: Cannot add cell `\clock_split_0' because a signal with the same name was already created
  FAIL  parasitics   26 of 62000 loaded nets have no or partial parasitics (unrouted or open?): clock_split_25, ...
  SIGNOFF FAIL spgemm_engine (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics

The checks that read the netlist (equivalence, simulation, power and IR
drop) did not run, so the grid's mend is not yet measured. The nets are now
named ``clock_split_N_net``, and the layout is made again from the tree
(run route-30).
