{
  "top": "qrx_top",
  "files": [
    "rtl/qrx_pkg.sv",
    "rtl/qrx_clock_gate.sv",
    "rtl/qrx_sram_256x128.sv",
    "rtl/qrx_sram_256x64.sv",
    "rtl/qrx_regfile_128x64.sv",
    "rtl/qrx_ingress.sv",
    "rtl/qrx_splitter.sv",
    "rtl/qrx_hash.sv",
    "rtl/qrx_hash_keys.sv",
    "rtl/qrx_lookup.sv",
    "rtl/qrx_insert.sv",
    "rtl/qrx_cmd_queue.sv",
    "rtl/qrx_delay.sv",
    "rtl/qrx_batcher.sv",
    "rtl/qrx_output_skid.sv",
    "rtl/qrx_egress.sv",
    "rtl/qrx_pipe_regs.sv",
    "rtl/qrx_pipe.sv",
    "rtl/qrx_sync.sv",
    "rtl/qrx_reset_ctrl.sv",
    "rtl/qrx_shift_fifo.sv",
    "rtl/qrx_link_stages.sv",
    "rtl/qrx_cmd_port.sv",
    "rtl/qrx_hub.sv",
    "rtl/qrx_counters.sv",
    "rtl/qrx_slice.sv",
    "rtl/qrx_miss_merge.sv",
    "rtl/qrx_reg_master.sv",
    "rtl/qrx_ring_station.sv",
    "rtl/qrx_top.sv"
  ],
  "inc": [],
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "qrx_pipe"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qrx_tb",
    "files": [
      "tb/qrx_model.sv",
      "tb/qrx_tb.sv"
    ],
    "inc": [],
    "plusargs": {
      "workload": "+test=workload +seed=1 +verilator+error+limit+1000",
      "parse": "+test=parse +seed=2 +verilator+error+limit+1000",
      "tables": "+test=tables +seed=3 +verilator+error+limit+1000",
      "walk": "+test=walk +seed=4 +verilator+error+limit+1000",
      "batch": "+test=batch +seed=5 +verilator+error+limit+1000",
      "keys": "+test=keys +seed=6 +verilator+error+limit+1000",
      "reset": "+test=reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7 +verilator+error+limit+1000",
      "ring": "+test=ring +seed=8 +verilator+error+limit+1000",
      "stall": "+test=stall +seed=9 +verilator+error+limit+1000",
      "misses": "+test=misses +seed=10 +verilator+error+limit+1000",
      "counters": "+test=counters +seed=11 +verilator+error+limit+1000"
    }
  },
  "spec": "doc/specification.rst",
  "model": "tb/qrx_model.sv",
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
