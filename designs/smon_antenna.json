{
  "top": "smon_antenna",
  "files": [
    "rtl/common/smon_clock_gate.sv",
    "rtl/common/smon_reset_sync.sv",
    "rtl/common/smon_sync.sv",
    "rtl/memory/smon_ram_128x64.sv",
    "rtl/memory/smon_ram_256x128.sv",
    "rtl/memory/smon_ram_256x64.sv",
    "rtl/memory/smon_regfile_128x64.sv",
    "rtl/memory/smon_regfile_32x46.sv",
    "rtl/memory/smon_regfile_64x64.sv",
    "rtl/antenna/smon_antenna.sv",
    "rtl/antenna/smon_control.sv",
    "rtl/antenna/smon_fft.sv",
    "rtl/antenna/smon_fft_butterfly.sv",
    "rtl/antenna/smon_fft_constant_rotator.sv",
    "rtl/antenna/smon_fft_memory_stage.sv",
    "rtl/antenna/smon_fft_read_buffer.sv",
    "rtl/antenna/smon_fft_read_control.sv",
    "rtl/antenna/smon_fft_register_stage.sv",
    "rtl/antenna/smon_fft_requantize.sv",
    "rtl/antenna/smon_fft_twiddle.sv",
    "rtl/antenna/smon_fft_twiddle_rotator.sv",
    "rtl/antenna/smon_input_stage.sv",
    "rtl/antenna/smon_power_log.sv",
    "rtl/antenna/smon_readout.sv",
    "rtl/antenna/smon_spectrogram.sv",
    "rtl/antenna/smon_statistics.sv",
    "rtl/antenna/smon_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "chios_smon_tb",
    "files": [
      "rtl/top/chios_smon.sv",
      "rtl/top/smon_bridge_apb.sv",
      "rtl/top/smon_bridge_main.sv",
      "rtl/top/smon_config_master.sv",
      "rtl/top/smon_frame_control.sv",
      "rtl/top/smon_north_io.sv",
      "rtl/top/smon_readout_control.sv",
      "rtl/top/smon_registers.sv",
      "rtl/top/smon_spine_port.sv",
      "rtl/top/smon_stream_fifo.sv",
      "rtl/top/smon_trigger.sv",
      "model/smon_model_pkg.sv",
      "tb/chios_smon_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_ant0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gaps +seed=2",
      "+test=full_scale +seed=3",
      "+test=trigger +seed=4",
      "+test=restart +seed=5",
      "+test=warmup +seed=6",
      "+test=resets +seed=7",
      "+test=mask +seed=8",
      "+test=trace +seed=9",
      "+test=release +seed=10",
      "+test=coefficients +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/smon_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/smon_antenna/settings.tcl",
    "sdc": [
      "constraints/smon_antenna_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
