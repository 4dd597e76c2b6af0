{
  "top": "shrew_gcd",
  "files": [
    "rtl/shrew_gf_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/bank_switch.sv",
    "rtl/byte_aligner.sv",
    "rtl/chien_search.sv",
    "rtl/clock_gate.sv",
    "rtl/correction_writer.sv",
    "rtl/drain_reader.sv",
    "rtl/flip_syndrome.sv",
    "rtl/ibm_solver.sv",
    "rtl/in_port.sv",
    "rtl/in_skid.sv",
    "rtl/out_port.sv",
    "rtl/outer_symbol_unit.sv",
    "rtl/output_aligner.sv",
    "rtl/output_fifo.sv",
    "rtl/packet_parser.sv",
    "rtl/reset_sync.sv",
    "rtl/row_engine.sv",
    "rtl/rs_alpha_multiplier.sv",
    "rtl/rs_check.sv",
    "rtl/rs_decoder.sv",
    "rtl/rs_fold.sv",
    "rtl/rs_inverse.sv",
    "rtl/rs_search.sv",
    "rtl/rs_solver.sv",
    "rtl/sector_bank.sv",
    "rtl/sequencer_fold_feeder.sv",
    "rtl/sequencer_job_builder.sv",
    "rtl/sequencer_row_table.sv",
    "rtl/sequencer_store_writer.sv",
    "rtl/sequencer_syndrome_prefetch.sv",
    "rtl/shrew_gcd.sv",
    "rtl/stage_sequencer.sv",
    "rtl/status_fifo.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_chain.sv",
    "rtl/syndrome_gen.sv",
    "rtl/syndrome_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "ch_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ch_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shrew_gcd_tb",
    "files": [
      "tb/shrew_gcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=later48 +engines=1",
      "+test=miscorrect",
      "+test=cutthrough",
      "+test=uncorrectable",
      "+test=invalid",
      "+test=malformed",
      "+test=stalls",
      "+test=stalls +seed=2",
      "+test=reset_ch",
      "+test=reset_core",
      "+test=reset_core +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sector.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "D. Nicolas Bailon, Enhancing Reliability and Efficiency in Flash Memory, Ulm University, 2024, Section 8.4"
    ]
  }
}
