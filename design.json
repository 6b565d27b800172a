{
  "top": "roia",
  "files": [
    "rtl/roia_apb_config_cdc.v",
    "rtl/roia_apb_regs.v",
    "rtl/roia_apb_status_cdc.v",
    "rtl/roia_bin_average.v",
    "rtl/roia_box_queue.v",
    "rtl/roia_clock_gate.v",
    "rtl/roia_core_status.v",
    "rtl/roia_gather.v",
    "rtl/roia_gather_read.v",
    "rtl/roia_interpolate.v",
    "rtl/roia_lane.v",
    "rtl/roia_lane_carry_save.v",
    "rtl/roia_lane_multiply_add.v",
    "rtl/roia_loader.v",
    "rtl/roia_packer.v",
    "rtl/roia_packer_batch.v",
    "rtl/roia_packer_fifo.v",
    "rtl/roia_pulse_cdc.v",
    "rtl/roia_reset_sync.v",
    "rtl/roia_sram_256x32.v",
    "rtl/roia_sram_256x64.v",
    "rtl/roia_stepper.v",
    "rtl/roia_stepper_divider.v",
    "rtl/roia_stepper_pair_buffer.v",
    "rtl/roia_sync_bit.v",
    "rtl/roia_window_banks.v",
    "rtl/roia.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "roia_tb",
    "files": [
      "tb/roia_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=replay",
      "+test=random",
      "+test=flush",
      "+test=windows",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=status_copies"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/roia_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/roia_func.sdc"
    ]
  },
  "goal": {
    "figure": "crop_cycles",
    "claimed": 98
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}