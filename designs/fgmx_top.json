{
  "top": "fgmx_top",
  "files": [
    "rtl/common/fgmx_pkg.sv",
    "rtl/common/fgmx_clock_gate.sv",
    "rtl/common/fgmx_sync.sv",
    "rtl/common/fgmx_sram_256x34.sv",
    "rtl/common/fgmx_sram_256x64.sv",
    "rtl/partition/tx_encoder.sv",
    "rtl/partition/tx_buffer.sv",
    "rtl/partition/tx_calendar.sv",
    "rtl/partition/tx_interleaver.sv",
    "rtl/partition/partition_tx.sv",
    "rtl/partition/rx_frame_lock.sv",
    "rtl/partition/rx_deskew.sv",
    "rtl/partition/rx_calendar.sv",
    "rtl/partition/rx_demux.sv",
    "rtl/partition/rx_queue.sv",
    "rtl/partition/rx_decoder.sv",
    "rtl/partition/partition_rx.sv",
    "rtl/partition/partition_registers.sv",
    "rtl/partition/fgmx_partition.sv",
    "rtl/top/line_slot_decode.sv",
    "rtl/top/multiframe_timer.sv",
    "rtl/top/line_tx_column.sv",
    "rtl/top/line_tx_scheduler.sv",
    "rtl/top/line_rx_distributor.sv",
    "rtl/top/top_registers.sv",
    "rtl/top/register_port.sv",
    "rtl/top/reset_controller.sv",
    "rtl/top/fgmx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fgmx_tb",
    "files": [
      "tb/model/fgmx_model_pkg.sv",
      "tb/model/fgmx_scoreboard_pkg.sv",
      "tb/fgmx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +reg_clk_cycles=1",
      "+test=peak +reg_clk_cycles=1",
      "+test=reset_core +reg_clk_cycles=1",
      "+test=reset_reg",
      "+test=reset_both +reg_clk_cycles=1",
      "+test=config_traffic,deskew_lock_behind +reg_clk_cycles=1",
      "+test=map_errors,deskew_drop_oldest,deskew_long_hold +reg_clk_cycles=1",
      "+test=relock,deskew_every_slot +reg_clk_cycles=1",
      "+test=backpressure,deskew_lead_leave +reg_clk_cycles=1",
      "+test=multislot,deskew_join +reg_clk_cycles=1",
      "+test=long_packets,deskew_half_edge +reg_clk_cycles=1",
      "+test=underrun,region_wrap,deskew_leave_order +reg_clk_cycles=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/model/fgmx_model_pkg.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fgmx_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fgmx_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}