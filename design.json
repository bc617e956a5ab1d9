{
 "top": "gardon_bde",
 "files": [
  "rtl/bde_pkg.sv",
  "rtl/bde_apb.sv",
  "rtl/bde_array_buf.sv",
  "rtl/bde_batch_ctx.sv",
  "rtl/bde_bist.sv",
  "rtl/bde_cdc_fifo.sv",
  "rtl/bde_cdc_handshake.sv",
  "rtl/bde_core.sv",
  "rtl/bde_core_regs.sv",
  "rtl/bde_dispatch.sv",
  "rtl/bde_fetch.sv",
  "rtl/bde_gather.sv",
  "rtl/bde_icg.sv",
  "rtl/bde_reset_sync.sv",
  "rtl/bde_slot_ring.sv",
  "rtl/bde_sram_128x64.sv",
  "rtl/bde_sram_256x64.sv",
  "rtl/bde_sync.sv",
  "rtl/bde_wq.sv",
  "rtl/bde_writer.sv",
  "rtl/gardon_bde.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "gardon_bde_tb",
  "files": [
   "tb/bde_ref_model.sv",
   "tb/bde_bench.sv",
   "tb/bde_axi_memory.sv",
   "tb/bde_engine_model.sv",
   "tb/bde_handshake_check.sv",
   "tb/gardon_bde_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 10,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=virus",
   "+test=bist",
   "+test=bist_fault +sram_fault=rise:17:5:u_core.u_array_buf.g_bank[0].u_ram.u_macro;couple:40:9:200:33:1:u_core.u_array_buf.g_bank[2].u_ram.u_macro;alias:128:127:u_core.u_array_buf.g_bank[4].u_ram.u_macro;255:63:0:u_core.u_array_buf.g_bank[6].u_ram.u_macro;93:12:0:u_core.u_gather.u_bytes_ram.u_macro",
   "+test=bist_fault +sram_fault=couple:250:0:3:0:0:u_core.u_array_buf.g_bank[1].u_ram.u_macro;alias:0:255:u_core.u_array_buf.g_bank[3].u_ram.u_macro;200:37:1:u_core.u_array_buf.g_bank[5].u_ram.u_macro;fall:0:0:u_core.u_array_buf.g_bank[7].u_ram.u_macro;couple:5:63:126:62:1:u_core.u_gather.u_fault_ram.u_macro",
   "+test=fence",
   "+test=fence_three",
   "+test=fence_four",
   "+test=fence_full",
   "+test=errors",
   "+test=reset",
   "+test=collision",
   "+test=small"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/bde_ref_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_dispatch_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}