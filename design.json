{
  "top": "ulp_top",
  "files": [
    "rtl/lib/ulp_clock_gate.sv",
    "rtl/lib/ulp_reset_sync.sv",
    "rtl/lib/ulp_sync_bit.sv",
    "rtl/lib/ulp_checks_on.sv",
    "rtl/mem/ulp_fifo_ram_64x64.sv",
    "rtl/mem/ulp_ram_128x64.sv",
    "rtl/mem/ulp_ram_256x128.sv",
    "rtl/port/ulp_port.sv",
    "rtl/port/ulp_port_axis.sv",
    "rtl/port/ulp_port_bitpack.sv",
    "rtl/port/ulp_port_compress.sv",
    "rtl/port/ulp_port_counter.sv",
    "rtl/port/ulp_port_fifo.sv",
    "rtl/port/ulp_port_frame.sv",
    "rtl/port/ulp_port_gather.sv",
    "rtl/port/ulp_port_header.sv",
    "rtl/port/ulp_port_job.sv",
    "rtl/port/ulp_port_packer.sv",
    "rtl/port/ulp_port_regs.sv",
    "rtl/port/ulp_port_sample.sv",
    "rtl/port/ulp_port_scale.sv",
    "rtl/port/ulp_port_settings.sv",
    "rtl/top/ulp_pkg.sv",
    "rtl/top/ulp_reset_ctrl.sv",
    "rtl/top/ulp_clock_ctrl.sv",
    "rtl/top/ulp_port_link.sv",
    "rtl/top/ulp_desc_store.sv",
    "rtl/top/ulp_ingest.sv",
    "rtl/top/ulp_energy.sv",
    "rtl/top/ulp_walker.sv",
    "rtl/top/ulp_dealer.sv",
    "rtl/top/ulp_read_queue.sv",
    "rtl/top/ulp_bank_slice.sv",
    "rtl/top/ulp_crossbar.sv",
    "rtl/top/ulp_bank_field.sv",
    "rtl/top/ulp_ring_node.sv",
    "rtl/top/ulp_reg_file.sv",
    "rtl/top/ulp_reg_node.sv",
    "rtl/top/ulp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "port_clk0",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "port_clk1",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "port_clk2",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "port_clk3",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "ring_clk",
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
      "port": "port_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulp_tb",
    "files": [
      "tb/models/asap7_icg.sv",
      "tb/ulp_tb_pkg.sv",
      "tb/ulp_tb_axis_sink.sv",
      "tb/ulp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=widths",
      "+test=threshold",
      "+test=limits",
      "+test=sequence",
      "+test=contention",
      "+test=ring",
      "+test=tdd",
      "+test=descriptors+idle_gap+late_descriptor",
      "+test=stall+out_of_service+stall_queue+waiting_air+waiting_long",
      "+test=reset_core+reset_port",
      "+test=reset_gated+reset_abort+reset_pair"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ulp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "ulp_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ulp_top.func.sdc",
      "constraints/drive.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
