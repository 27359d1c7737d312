{
  "top": "hfbs_chip",
  "files": [
    "rtl/hfbs_pkg.sv",
    "rtl/sata_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/async_queue.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clocks_resets.sv",
    "rtl/command_issue.sv",
    "rtl/command_parser.sv",
    "rtl/config_registers.sv",
    "rtl/context_entry.sv",
    "rtl/ctx_scoreboard.sv",
    "rtl/data_in_engine.sv",
    "rtl/data_mover.sv",
    "rtl/discovery_responder.sv",
    "rtl/fis_builder.sv",
    "rtl/fis_dispatch.sv",
    "rtl/fis_router.sv",
    "rtl/hfbs_chip.sv",
    "rtl/hfbs_core.sv",
    "rtl/io_regs.sv",
    "rtl/latency_monitor.sv",
    "rtl/mbist.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mbist_engine.sv",
    "rtl/pipe_receiver.sv",
    "rtl/pipe_transmitter.sv",
    "rtl/port_sequencer.sv",
    "rtl/queue_handshake.sv",
    "rtl/read_ring.sv",
    "rtl/reset_sync.sv",
    "rtl/round_robin_pick.sv",
    "rtl/sata_crc.sv",
    "rtl/sata_link.sv",
    "rtl/sata_phy.sv",
    "rtl/sata_receive.sv",
    "rtl/sata_scrambler.sv",
    "rtl/sata_transmit.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/status_builder.sv",
    "rtl/sync_cell.sv",
    "rtl/tag_mapper.sv",
    "rtl/task_manager.sv",
    "rtl/transmit_engine.sv",
    "rtl/turnaround_grant.sv",
    "rtl/uas_engine.sv",
    "rtl/usb_bridge.sv",
    "rtl/usb_phy_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hfbs_tb",
    "files": [
      "tb/hfbs_tb_pkg.sv",
      "tb/sata_dev_pkg.sv",
      "tb/sata_device.sv",
      "tb/usb_host.sv",
      "model/hfbs_ref_model.sv",
      "tb/hfbs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=write",
      "+test=enum",
      "+test=fis",
      "+test=contexts",
      "+test=reset_sata",
      "+test=reset_usb",
      "+test=reset_core",
      "+test=media",
      "+test=bist",
      "+test=abort",
      "+test=protocol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hfbs_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "usb_phy_ctrl",
    "sata_phy"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}