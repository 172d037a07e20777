date,run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
2026-12-19,synth-1,spgemm_engine,uncommitted,synthesis,,,,,,100709,19371.7,first synthesis: 14283 flops; -noabc mapping; RUN_LEN 16
2026-12-19,synth-1,spgemm_cluster,uncommitted,synthesis,,,,,,117172,27407.4,first synthesis with the engine as a black box: 17519 flops
