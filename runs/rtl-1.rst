Register correspondence between the engine's RTL and netlist
============================================================

Engine RTL of commit 28ec28e (unchanged), the synthesis script of commit
c092f6b and variants of it. Each variant was synthesized and floorplanned in a
build folder of its own (``make -f flow/flow.mk engine-synth engine-floorplan
BUILD_DIR=... SYNTH_SCRIPT=...``, the floorplan step swapping the flip-flops
for scan flip-flops as the layout has), its floorplan database was given as
the layout, and ``signoff run signoff/spgemm_engine.toml --only rtl`` judged
it. The rtl check reads no GDS.

Baseline
--------

The unchanged script gave a netlist equal to that of run route-3 once source
attributes are stripped, and the same failure: 3,803 of 10,599 registers not
shown equal, 32 that differ (``u_sorter.cell_col[1][0]`` to ``[31]``), 292
registers of the RTL and 236 of the netlist without a partner, and the 208
SRAM inputs unmatched. Most of the registers without a partner by name follow
from the others, since their next-state functions read them.

Causes
------

The sorter's column array: ``memory_share`` joined the write ports of
neighbouring words and ``opt_mem_widen`` folded the array into two words of
128 bits (``Widening base width of memory cell_col in module sorter... by
factor 4``). The netlist's ``cell_col[r][32k+b]`` is the RTL's
``cell_col[4r+k][b]``. The 32 registers that differ are a matching of RTL word
1 against netlist word 4, which carries the name ``cell_col[1][0..31]``; their
fan-in shows it (netlist ``cell_col[1][5]`` reads the RTL's words 3 to 5).
They are no functional fault: no variant without the widening fails there,
and the array has no reset on either side.

The registers with generic names (``_5288_``, ``u_bfetch._10181_`` and so on)
are copies of read pointers that ``memory_dff`` made into address registers of
the arrays that they index: ``_5288_`` to ``_5290_`` have the D inputs of
``u_task_queue.read_ptr[0..2]``. They are not re-encoded state machines;
Yosys re-encodes only the sorter's ``m_state`` and ``d_state``, which the
check matches.

The hash accumulator's slot and parity registers and ``bank[0].u_key.wdata``
are duplicates merged by ``opt_merge``; the check matches them once the two
causes above are gone.

Variants
--------

=========  ==============================================  =================  ========  =========  ===========
variant    change                                          rtl                cells     flops      area um2
=========  ==============================================  =================  ========  =========  ===========
base       none                                            FAIL, 3,803 regs   56,626    10,856     7,754.8
v1         ``memory -nowiden -nordff`` ahead of synth      PASS               55,772    10,843     7,704.3
v2         v1 and ``-nofsm``                               PASS               55,289    10,838     7,672.6
v4         ``synth -nordff`` only                          FAIL, 102 regs     56,268    10,843     7,747.7
v5         v1, the memory-size check before memory_map     PASS               55,902    10,843     7,643.3
=========  ==============================================  =================  ========  =========  ===========

Cells, flip-flops and standard-cell area are from each variant's synthesis
report. v4 separates the causes: without the read registers only the column
array fails. v5 is the script of commit 47bc50c: ``proc``, then ``memory
-nomap -nowiden -nordff``, the memory-size check, and ``memory_map``, all
ahead of ``synth``. Its only note is that 2 of 33,514 compare points
(``u_sorter.run_fill[3]`` and ``[4]``) rest on 64 random runs of 20,000
cycles, which the rtl check accepts.

Writing the column array as one vector would have removed the widening but
not the read registers; that RTL change was not made.

Not checked here
----------------

The checks ran on floorplan databases, not on a routed layout. Placement,
timing, equiv, gatesim, size and structure were not run on the variants. The
top's netlist with the new script was synthesized once (47,731 cells against
48,348) but not checked.
