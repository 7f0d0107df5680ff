{
  "top": "pcr_chip",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_1024x16.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/gray_counter.sv",
    "rtl/prefix_adder.sv",
    "rtl/mult_pipe.sv",
    "rtl/ddr_out.sv",
    "rtl/clock_reset.sv",
    "rtl/spi_slave.sv",
    "rtl/spi_regs.sv",
    "rtl/event_capture.sv",
    "rtl/event_stamp.sv",
    "rtl/event_fifo.sv",
    "rtl/event_port.sv",
    "rtl/calibration.sv",
    "rtl/merge.sv",
    "rtl/slot_loop.sv",
    "rtl/symbol_lock.sv",
    "rtl/rebinner.sv",
    "rtl/metric_fifo.sv",
    "rtl/metric_tx.sv",
    "rtl/march_sequencer.sv",
    "rtl/mbist.sv",
    "rtl/pcr_core.sv",
    "rtl/pcr_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ev0_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "ev1_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "sm_refclk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pcr_tb",
    "files": [
      "tb/tdc_driver.sv",
      "tb/spi_master.sv",
      "tb/sm_monitor.sv",
      "tb/pcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slot8",
      "+test=lockloss +then=pause,smslow,smhold,restart,idle",
      "+test=dr1",
      "+test=gaps",
      "+test=epoch",
      "+test=silent",
      "+test=ppm",
      "+test=spi_table +then=table_reset",
      "+test=sm_resets +then=resets",
      "+test=bist",
      "+test=bist +bist_fault"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcr_model.py",
  "macros": [
    "pcr_core",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chip.mk",
    "sdc": [
      "constraints/pcr_chip/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
