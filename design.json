{
  "top": "seg",
  "files": [
    "rtl/seg_pkg.sv",
    "rtl/seg_cells.sv",
    "rtl/seg_cells_form.sv",
    "rtl/seg_class_decide.sv",
    "rtl/seg_classifier.sv",
    "rtl/seg_clock_gate.sv",
    "rtl/seg_front.sv",
    "rtl/seg_front_hist.sv",
    "rtl/seg_labeler.sv",
    "rtl/seg_labeler_rows.sv",
    "rtl/seg_rec_out.sv",
    "rtl/seg_regs.sv",
    "rtl/seg_reset_sync.sv",
    "rtl/seg_resolver.sv",
    "rtl/seg_sram_256x32.sv",
    "rtl/seg_sram_512x32.sv",
    "rtl/seg_stats.sv",
    "rtl/seg_stats_merge.sv",
    "rtl/seg_stats_update.sv",
    "rtl/seg_sync.sv",
    "rtl/seg_sync_bit.sv",
    "rtl/seg_tag_out.sv",
    "rtl/seg_tagger.sv",
    "rtl/seg_tagger_accum.sv",
    "rtl/seg_tagger_pass.sv",
    "rtl/seg_tagger_tally.sv",
    "rtl/seg_tagger_vote.sv",
    "rtl/seg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_reg",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "seg_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/seg_tb_sink.sv",
      "tb/seg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pages",
      "+test=framing",
      "+test=shapes",
      "+test=exhaust",
      "+test=big",
      "+test=backpressure",
      "+test=shortlines",
      "+test=commit",
      "+test=resets",
      "+test=regs",
      "+test=classes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/seg_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/seg_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Object detection on board (reference thesis), chapter 5 and section 6.4"
    ]
  }
}
