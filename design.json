{
  "top": "uddevalla",
  "files": [
    "rtl/sata_pkg.sv",
    "rtl/uddevalla_pkg.sv",
    "rtl/bank_channel.sv",
    "rtl/buffer_crossbar.sv",
    "rtl/clock_enable.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/control_relay.sv",
    "rtl/drive_control.sv",
    "rtl/lane_feeder.sv",
    "rtl/memory_bist.sv",
    "rtl/mirror_engine.sv",
    "rtl/pulse_hold.sv",
    "rtl/rebuild_window.sv",
    "rtl/register_file.sv",
    "rtl/sata_control.sv",
    "rtl/sata_crc32.sv",
    "rtl/sata_lane.sv",
    "rtl/sata_link.sv",
    "rtl/sata_ncq.sv",
    "rtl/sata_passthrough.sv",
    "rtl/sata_phy.sv",
    "rtl/sata_read_fifo.sv",
    "rtl/sata_registers.sv",
    "rtl/sata_scrambler.sv",
    "rtl/sata_transport.sv",
    "rtl/sata_wake.sv",
    "rtl/sector_allocator.sv",
    "rtl/spi_target.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/uas_command.sv",
    "rtl/uas_data_mover.sv",
    "rtl/uas_iu_builder.sv",
    "rtl/uas_iu_parser.sv",
    "rtl/uas_tag_table.sv",
    "rtl/uddevalla.sv",
    "rtl/uddevalla_core.sv",
    "rtl/usb_bus_control.sv",
    "rtl/usb_crc16.sv",
    "rtl/usb_crc5.sv",
    "rtl/usb_device.sv",
    "rtl/usb_packet_bridge.sv",
    "rtl/usb_phy.sv",
    "rtl/usb_protocol.sv",
    "rtl/usb_receiver.sv",
    "rtl/usb_transmitter.sv",
    "rtl/write_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "uddevalla_tb",
    "files": [
      "tb/phy/phy_link_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/uddevalla_ref_pkg.sv",
      "tb/sata_drive_pkg.sv",
      "tb/usb_host_pkg.sv",
      "tb/phy/usb_phy.sv",
      "tb/phy/sata_phy.sv",
      "tb/mcu_model.sv",
      "tb/uddevalla_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=jbod_read",
      "+test=reset_core",
      "+test=reset_utmi",
      "+test=reset_spi",
      "+test=bist",
      "+test=hazard",
      "+test=queues",
      "+test=drive_fail",
      "+test=jbod",
      "+test=spi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/uddevalla_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "usb_phy",
    "sata_phy"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/bist.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mirror_write_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
