First mutant run
================

Commit b3af5b5, ``signoff run signoff/spgemm_cluster.toml --only mutants -j
8``, 10 minutes. The bench caught 24 of 30 mutants over all modules (the bar
is 26) and 18 of 20 in control logic (bar 14).

Survivors over all modules, as the tool printed them::

    survivor 2: rtl/bcache.v:508: bit 9 of a constant inverted in 'if (clear_start) begin'
    survivor 5: rtl/sorter.v:136: 'd_state == D_FILL' stuck at 1
    survivor 12: rtl/wb_collector.v:133: u_wb_collector.eng_header[3] stuck at 1
    survivor 15: rtl/lookahead.v:70: '!rst_n || flush' stuck at 0
    survivor 22: rtl/reset_sync.v:12: u_apb_reset.stage1 stuck at 1
    survivor 29: rtl/hash_accum.v:341: bank[3].write_here stuck at 1

Control survivors: ``axi_master`` ``prefer_fill`` stuck at 1 and ``sorter``
``merge_take`` stuck at 1.

Survivors 2, 15 and 29 change nothing at the ports (tag bits of invalid
entries, next-use hints, an idle read of a value macro). Survivors 5, 12 and
22 are observable and get better tests: the exact release of the APB reset in
``pclk`` edges, write-channel back-pressure while all four engines finish
slices, and slices of the sizes where the sorter's fill phase closes.
