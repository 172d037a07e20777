# Diagnostic: rounds 0 to DRT_LAST_ROUND of detailed routing of the top's
# global-route database, with a DRC report after each round from round 1 on
# (DRT_OUT/drc.rpt-N.rpt after round N), for scripts/drc_bins.py. Writes no
# database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
file mkdir $::env(DRT_OUT)
detailed_route -output_drc $::env(DRT_OUT)/drc.rpt -droute_end_iter $::env(DRT_LAST_ROUND) -drc_report_iter_step 1 -verbose 1
