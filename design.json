{
  "top": "nsb",
  "files": [
    "rtl/nsb_clock_gate.v",
    "rtl/nsb_sram_256x128.v",
    "rtl/nsb_sram_64x256.v",
    "rtl/nsb_rf_64x64.v",
    "rtl/nsb_handoff.v",
    "rtl/nsb_clocks.v",
    "rtl/nsb_intake.v",
    "rtl/nsb_arbiter.v",
    "rtl/nsb_qptr.v",
    "rtl/nsb_translator.v",
    "rtl/nsb_completion.v",
    "rtl/nsb_host_fifo.v",
    "rtl/nsb_prp_channel.v",
    "rtl/nsb_axi.v",
    "rtl/nsb_prp.v",
    "rtl/nsb_staging.v",
    "rtl/nsb_host.v",
    "rtl/nsb_port_queue.v",
    "rtl/nsb_port_receive.v",
    "rtl/nsb_gearbox_receive.v",
    "rtl/nsb_gearbox_transmit.v",
    "rtl/nsb_port_transmit.v",
    "rtl/nsb_port_completion.v",
    "rtl/nsb_port.v",
    "rtl/nsb.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_host_n", "active": "low", "sync": true},
    {"port": "rst_sata_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "nsb_tb",
    "files": ["tb/nsb_tb_random.sv", "tb/nsb_tb_host_memory.sv", "tb/nsb_tb_disk.sv", "tb/nsb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=prp",
      "+test=queues",
      "+test=tags +verilator+rand+reset+2",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_sata",
      "+test=bursts",
      "+test=latency",
      "+test=idle",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nsb_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_command_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["NVM Express Base Specification, revision 1.4c", "Serial ATA Revision 3.x"]}
}
