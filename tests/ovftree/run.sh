#!/bin/bash
# usage: tests/ovftree/run.sh [plusargs of one run ...]
# Builds the top-level testbench with Verilator as the sign-off does, with a probe bound beside
# it that counts live overflow reports and reports a stall, then runs the ovftree case.
# With no arguments it runs every run listed below. OUT names the build folder.
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/ovftree}
mkdir -p "$out"

# probe: live reports are overflows met in the engines and not yet taken by the dispatcher
cat > "$out/ovf_probe.sv" <<'EOF'
module ovf_probe;
  int live = 0;
  int live_max = 0;
  int made = 0;
  int queued_max = 0;
  int blocked_max = 0;
  int lone = 0;
  int merges = 0;
  longint quiet = 0;
  bit stalled = 1'b0;

  wire [3:0] met = {spgemm_cluster_tb.dut.u_engine3.u_hash_accum.overflow_now,
                    spgemm_cluster_tb.dut.u_engine2.u_hash_accum.overflow_now,
                    spgemm_cluster_tb.dut.u_engine1.u_hash_accum.overflow_now,
                    spgemm_cluster_tb.dut.u_engine0.u_hash_accum.overflow_now};
  wire taken = spgemm_cluster_tb.dut.u_dispatcher.ovf_take;
  wire [3:0] task_take = spgemm_cluster_tb.dut.task_valid & spgemm_cluster_tb.dut.task_ready;
  wire [3:0] pops = spgemm_cluster_tb.dut.head_pop & spgemm_cluster_tb.dut.head_valid;
  wire [3:0] heads = spgemm_cluster_tb.dut.head_valid & spgemm_cluster_tb.dut.head_header;
  wire [3:0] overflow_heads = heads & spgemm_cluster_tb.dut.u_wb_collector.overflow_head;
  wire busy = spgemm_cluster_tb.dut.u_dispatcher.ovf_busy;
  wire [2:0] queued = spgemm_cluster_tb.dut.u_wb_collector.pending_count;
  wire working = (spgemm_cluster_tb.dut.u_dispatcher.is_state != 4'd0)
                 | (spgemm_cluster_tb.dut.u_dispatcher.flight != 7'd0);

  function automatic int ones(input bit [3:0] v);
    return int'(v[0]) + int'(v[1]) + int'(v[2]) + int'(v[3]);
  endfunction

  task automatic dump(input string why);
    $display("PROBE %s cycle %0d: live %0d (max %0d), queued %0d, dispatcher busy %0d is_state %0d flight %0d task_ready %b, collector state %0d pending_full %0d heads %b overflow heads %b",
             why, spgemm_cluster_tb.cycle, live, live_max, queued, busy,
             spgemm_cluster_tb.dut.u_dispatcher.is_state, spgemm_cluster_tb.dut.u_dispatcher.flight,
             spgemm_cluster_tb.dut.task_ready, spgemm_cluster_tb.dut.u_wb_collector.state,
             spgemm_cluster_tb.dut.u_wb_collector.pending_full, heads, overflow_heads);
    $display("PROBE   dispatcher: is_extra %0d second half %0d slice open on engine %0d, task_valid %b",
             spgemm_cluster_tb.dut.u_dispatcher.is_extra, spgemm_cluster_tb.dut.u_dispatcher.is_extra_half,
             spgemm_cluster_tb.dut.u_dispatcher.em_engine, spgemm_cluster_tb.dut.task_valid);
    $display("PROBE   engine 0: queue %0d slices_ahead %0d sorter m %0d d %0d status %0d",
             spgemm_cluster_tb.dut.u_engine0.u_task_queue.level, spgemm_cluster_tb.dut.u_engine0.u_bfetch.slices_ahead,
             spgemm_cluster_tb.dut.u_engine0.u_sorter.m_state, spgemm_cluster_tb.dut.u_engine0.u_sorter.d_state,
             spgemm_cluster_tb.dut.u_engine0.u_sorter.cur_status);
    $display("PROBE   engine 1: queue %0d slices_ahead %0d sorter m %0d d %0d status %0d",
             spgemm_cluster_tb.dut.u_engine1.u_task_queue.level, spgemm_cluster_tb.dut.u_engine1.u_bfetch.slices_ahead,
             spgemm_cluster_tb.dut.u_engine1.u_sorter.m_state, spgemm_cluster_tb.dut.u_engine1.u_sorter.d_state,
             spgemm_cluster_tb.dut.u_engine1.u_sorter.cur_status);
    $display("PROBE   engine 2: queue %0d slices_ahead %0d sorter m %0d d %0d status %0d",
             spgemm_cluster_tb.dut.u_engine2.u_task_queue.level, spgemm_cluster_tb.dut.u_engine2.u_bfetch.slices_ahead,
             spgemm_cluster_tb.dut.u_engine2.u_sorter.m_state, spgemm_cluster_tb.dut.u_engine2.u_sorter.d_state,
             spgemm_cluster_tb.dut.u_engine2.u_sorter.cur_status);
    $display("PROBE   engine 3: queue %0d slices_ahead %0d sorter m %0d d %0d status %0d",
             spgemm_cluster_tb.dut.u_engine3.u_task_queue.level, spgemm_cluster_tb.dut.u_engine3.u_bfetch.slices_ahead,
             spgemm_cluster_tb.dut.u_engine3.u_sorter.m_state, spgemm_cluster_tb.dut.u_engine3.u_sorter.d_state,
             spgemm_cluster_tb.dut.u_engine3.u_sorter.cur_status);
  endtask

  always @(posedge spgemm_cluster_tb.clk) begin
    live = live + ones(met) - int'(taken);
    made = made + ones(met);
    if (spgemm_cluster_tb.dut.u_dispatcher.report_take && !spgemm_cluster_tb.dut.u_dispatcher.flight_room)
      lone = lone + 1;
    if (spgemm_cluster_tb.dut.u_dispatcher.merge_take)
      merges = merges + 1;
    if (live > live_max)
      live_max = live;
    if (int'(queued) > queued_max)
      queued_max = int'(queued);
    if (ones(overflow_heads) > blocked_max && spgemm_cluster_tb.dut.u_wb_collector.pending_full)
      blocked_max = ones(overflow_heads);
    if (!working || task_take != 4'd0 || pops != 4'd0 || met != 4'd0) begin
      quiet = 0;
      stalled = 1'b0;
    end else begin
      quiet = quiet + 1;
      if (quiet == 5000 && !stalled) begin
        stalled = 1'b1;
        dump($sformatf("STALL since cycle %0d", spgemm_cluster_tb.cycle - 5000));
      end
    end
    if (spgemm_cluster_tb.cycle == spgemm_cluster_tb.max_cycles)
      dump("WATCHDOG");
  end

  final
    $display("PROBE SUMMARY reports %0d, live max %0d, queued max %0d, overflow heads blocked max %0d, lone takes %0d, merges %0d",
             made, live_max, queued_max, blocked_max, lone, merges);
endmodule

bind spgemm_cluster_tb ovf_probe u_ovf_probe();
EOF

files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/spgemm_cluster.json"))["files"]))')
if [ ! -x "$out/obj/bench" ] || [ -n "$(find rtl tb "$0" -newer "$out/obj/bench" -print -quit)" ]; then
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
        --prefix Vbench --top-module spgemm_cluster_tb -o bench --x-initial unique --x-assign unique \
        -Itb -Irtl tb/macros/*.v $files tb/spgemm_cluster_tb.sv "$out/ovf_probe.sv" > "$out/build.log" 2>&1
    make -s -C "$out/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1
fi

failed=0
run() {
    local name=$1
    shift
    echo "== $name: +test=wstall +case=ovftree $*"
    "$out/obj/bench" +verilator+seed+1 +test=wstall +case=ovftree "$@" > "$out/$name.log" 2>&1 || true
    grep -E "BENCH|PROBE|FIGURE cycles|Assertion" "$out/$name.log" | head -n 12
    if ! grep -q "^BENCH PASS" "$out/$name.log" || grep -q "BENCH FAIL" "$out/$name.log"; then
        failed=$((failed + 1))
    fi
}

if [ $# -gt 0 ]; then
    run one "$@"
    exit $((failed != 0))
fi

for limit in 1 2 3 4; do
    for window in 0 400; do
        for row in 0 1 2; do
            run "row${row}_limit${limit}_window${window}" +limit=$limit +window=$window \
                +first=$row +rows=1 +max_cycles=1000000
        done
    done
done

if [ $failed -ne 0 ]; then
    echo "FAIL ovftree: $failed runs, logs in $out"
    exit 1
fi
