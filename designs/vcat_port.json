{
 "top": "vcat_port",
 "files": [
  "rtl/vcat_pkg.sv",
  "rtl/vcat_sync.sv",
  "rtl/vcat_reset_sync.sv",
  "rtl/vcat_clock_gate.sv",
  "rtl/vcat_sram_2048x64.sv",
  "rtl/vcat_rx_shell.sv",
  "rtl/vcat_clock_activity.sv",
  "rtl/vcat_cdc_fifo.sv",
  "rtl/vcat_rx_engine.sv",
  "rtl/vcat_write_pack.sv",
  "rtl/vcat_mem_lane.sv",
  "rtl/vcat_read_stage.sv",
  "rtl/vcat_pointer_gen.sv",
  "rtl/vcat_member_ctx.sv",
  "rtl/vcat_poh_rewrite.sv",
  "rtl/vcat_tx_engine.sv",
  "rtl/vcat_tx_shell.sv",
  "rtl/vcat_clock_monitor.sv",
  "rtl/vcat_port_regs.sv",
  "rtl/vcat_port.sv"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 11.764,
   "target_ns": 11.764
  },
  {
   "port": "rx_clk",
   "period_ns": 12.858,
   "target_ns": 12.858
  },
  {
   "port": "tx_clk",
   "period_ns": 12.858,
   "target_ns": 12.858
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "core_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "vcat_tb",
  "files": [
   "rtl/vcat_sram_512x64.sv",
   "rtl/vcat_regport.sv",
   "rtl/vcat_event_list.sv",
   "rtl/vcat_status.sv",
   "rtl/vcat_clock_reset.sv",
   "rtl/vcat_through.sv",
   "rtl/vcat_top.sv",
   "tb/vcat_tb_pkg.sv",
   "tb/vcat_clock_gen.sv",
   "tb/vcat_reg_host.sv",
   "tb/vcat_line_source.sv",
   "tb/vcat_line_checker.sv",
   "tb/vcat_tb.sv"
  ],
  "inc": [
   "tb",
   "rtl"
  ],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_port0",
  "plusargs": [
   "+test=workload",
   "+test=registers",
   "+test=events",
   "+test=resets",
   "+test=restarts"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model",
 "macros": [
  "RM_IHPSG13_1P_2048x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/vcat_port/config.mk",
  "sdc": [
   "constraints/vcat_port_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
