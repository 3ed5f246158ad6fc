{
  "top": "tpmi_sel",
  "files": [
    "rtl/tpmi_pkg.sv",
    "rtl/generated/log2_rom.sv",
    "rtl/generated/rotator_rom.sv",
    "rtl/axil_regs.sv",
    "rtl/bilinear_form.sv",
    "rtl/booth_mul.sv",
    "rtl/booth_mul_recoded.sv",
    "rtl/booth_recode.sv",
    "rtl/booth_tree.sv",
    "rtl/chan_buf_ram.sv",
    "rtl/chan_input.sv",
    "rtl/channel_store.sv",
    "rtl/clock_gate.sv",
    "rtl/column_terms.sv",
    "rtl/csa_tree.sv",
    "rtl/event_counters.sv",
    "rtl/gram_mac.sv",
    "rtl/gram_unit.sv",
    "rtl/lane_argmax.sv",
    "rtl/local_table.sv",
    "rtl/log2_segment.sv",
    "rtl/magnitude_compare.sv",
    "rtl/phase_accumulator.sv",
    "rtl/precoder_codebook.sv",
    "rtl/prefix_adder.sv",
    "rtl/product_buffer.sv",
    "rtl/product_sum.sv",
    "rtl/quadratic_form.sv",
    "rtl/reciprocal.sv",
    "rtl/reset_sync.sv",
    "rtl/revision_tie.sv",
    "rtl/result_unit.sv",
    "rtl/rotator.sv",
    "rtl/score_ram.sv",
    "rtl/search_engine.sv",
    "rtl/search_sequencer.sv",
    "rtl/shift_saturate.sv",
    "rtl/square_tree.sv",
    "rtl/sum_of_four.sv",
    "rtl/sum_of_squares.sv",
    "rtl/table_loader.sv",
    "rtl/tpmi_lane.sv",
    "rtl/tpmi_sel.sv",
    "rtl/trp_score.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.356336,
      "target_ns": 1.356336
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpmi_sel_tb",
    "files": [
      "tb/tpmi_sel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=min_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=malformed",
      "+test=backpressure",
      "+test=masks",
      "+test=handover",
      "+test=ties"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tpmi_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ue_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.211, Table 6.3.1.5-3",
      "Fixed-point multiplication",
      "Adders and arithmetic circuits: from half adder to ALU"
    ]
  }
}
