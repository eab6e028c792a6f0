{
 "top": "vcat_top",
 "files": [
  "build/eco/src/rtl/vcat_pkg.sv",
  "build/eco/src/rtl/vcat_sync.sv",
  "build/eco/src/rtl/vcat_reset_sync.sv",
  "build/eco/src/rtl/vcat_clock_gate.sv",
  "build/eco/src/rtl/vcat_sram_2048x64.sv",
  "build/eco/src/rtl/vcat_rx_shell.sv",
  "build/eco/src/rtl/vcat_clock_activity.sv",
  "build/eco/src/rtl/vcat_cdc_fifo.sv",
  "build/eco/src/rtl/vcat_rx_engine.sv",
  "build/eco/src/rtl/vcat_write_pack.sv",
  "build/eco/src/rtl/vcat_mem_lane.sv",
  "build/eco/src/rtl/vcat_read_stage.sv",
  "build/eco/src/rtl/vcat_pointer_gen.sv",
  "build/eco/src/rtl/vcat_member_ctx.sv",
  "build/eco/src/rtl/vcat_poh_rewrite.sv",
  "build/eco/src/rtl/vcat_tx_engine.sv",
  "build/eco/src/rtl/vcat_tx_shell.sv",
  "build/eco/src/rtl/vcat_clock_monitor.sv",
  "build/eco/src/rtl/vcat_port_regs.sv",
  "build/eco/src/rtl/vcat_port.sv",
  "build/eco/src/rtl/vcat_sram_512x64.sv",
  "build/eco/src/rtl/vcat_regport.sv",
  "build/eco/src/rtl/vcat_event_list.sv",
  "build/eco/src/rtl/vcat_status.sv",
  "build/eco/src/rtl/vcat_clock_reset.sv",
  "build/eco/src/rtl/vcat_through.sv",
  "build/eco/src/rtl/vcat_top.sv"
 ],
 "inc": [
  "build/eco/src/rtl"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 11.764,
   "target_ns": 11.764
  },
  {
   "port": "rx_clk_0",
   "period_ns": 12.858,
   "target_ns": 12.858
  },
  {
   "port": "rx_clk_1",
   "period_ns": 12.858,
   "target_ns": 12.858
  },
  {
   "port": "rx_clk_2",
   "period_ns": 12.858,
   "target_ns": 12.858
  },
  {
   "port": "rx_clk_3",
   "period_ns": 12.858,
   "target_ns": 12.858
  },
  {
   "port": "tx_clk_0",
   "period_ns": 12.858,
   "target_ns": 12.858
  },
  {
   "port": "tx_clk_1",
   "period_ns": 12.858,
   "target_ns": 12.858
  },
  {
   "port": "tx_clk_2",
   "period_ns": 12.858,
   "target_ns": 12.858
  },
  {
   "port": "tx_clk_3",
   "period_ns": 12.858,
   "target_ns": 12.858
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "vcat_tb",
  "files": [
   "build/eco/src/tb/vcat_tb_pkg.sv",
   "build/eco/src/tb/vcat_clock_gen.sv",
   "build/eco/src/tb/vcat_reg_host.sv",
   "build/eco/src/tb/vcat_line_source.sv",
   "build/eco/src/tb/vcat_line_checker.sv",
   "build/eco/src/tb/vcat_tb.sv"
  ],
  "inc": [
   "build/eco/src/tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=registers",
   "+test=events",
   "+test=resets",
   "+test=restarts",
   "+test=clear_on_read"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model",
 "macros": [
  "RM_IHPSG13_1P_2048x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "vcat_port"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/vcat_top/config.mk",
  "sdc": [
   "constraints/vcat_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_line_bytes_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}