{
  "top": "wbf_slice",
  "files": [
    "rtl/wbf_pkg.sv",
    "rtl/wbf_clock_gate.sv",
    "rtl/wbf_sram_64x64.sv",
    "rtl/wbf_slice_channel.sv",
    "rtl/wbf_slice_queue.sv",
    "rtl/wbf_slice_age.sv",
    "rtl/wbf_slice_merge.sv",
    "rtl/wbf_slice_read.sv",
    "rtl/wbf_slice_bank.sv",
    "rtl/wbf_slice_bypass.sv",
    "rtl/wbf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    }
  ],
  "reset": {
    "port": "reset_in",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "wbf_tb",
    "files": [
      "rtl/wbf_ctrl_config.sv",
      "rtl/wbf_ctrl_issue.sv",
      "rtl/wbf_ctrl_track.sv",
      "rtl/wbf_ctrl_select.sv",
      "rtl/wbf_ctrl_calendar.sv",
      "rtl/wbf_ctrl_credit.sv",
      "rtl/wbf_ctrl.sv",
      "rtl/wbf_reset_bypass.sv",
      "rtl/wbf_reset_sync.sv",
      "rtl/wbf.sv",
      "tb/wbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=conflicts",
      "+test=partial",
      "+test=credits",
      "+test=disable",
      "+test=reset",
      "+test=turnaround",
      "+test=case",
      "+test=storm",
      "+test=storm +seed=2",
      "+test=directed,bank_latency"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/wbf_model.py",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "lef": "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef",
      "lib": "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib",
      "model": "sim/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wbf_slice/config.mk",
    "sdc": [
      "constraints/wbf_slice/flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
