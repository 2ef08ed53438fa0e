--- a/tb/dde_tb.sv
+++ b/tb/dde_tb.sv
@@ -90,6 +90,7 @@
     // ========================================================================
 
     string       case_name;
+    string       case_root      = "tests/cases";
     bit          drops_mode     = 1'b0;
     bit          figure_run     = 1'b0;
     real         clk_ns         = 1.25;
@@ -221,7 +222,8 @@
             if (!$value$plusargs("test=%s", case_name))
                 fatal("no +case=NAME given");
         drops_mode = $test$plusargs("drops");
-        figure_run = (case_name == "workload");
+        figure_run = (case_name == "workload" || case_name == "replace_workload");
+        given = $value$plusargs("cases=%s", case_root);
         given = $value$plusargs("period_ns=%f", clk_ns);
         given = $value$plusargs("pclk_ns=%f", pclk_ns);
         given = $value$plusargs("pclk_phase_ns=%f", pclk_phase_ns);
@@ -251,7 +253,7 @@
         logic [3:0]  kind;
         logic [19:0] line;
 
-        folder = {"tests/cases/", case_name, "/"};
+        folder = {case_root, "/", case_name, "/"};
 
         // Sentinels mark the end of each file
         for (int i = 0; i < STIM_DEPTH; i++)
--- /dev/null
+++ b/designs/lane_eco.json
@@ -0,0 +1,88 @@
+{
+  "top": "dde_lane",
+  "files": [
+    "build/eco/src/rtl/dde_lane.v",
+    "build/eco/src/rtl/dde_lane_ctrl.v",
+    "build/eco/src/rtl/dde_flatfield.v",
+    "build/eco/src/rtl/dde_correlator.v",
+    "build/eco/src/rtl/dde_shifter.v",
+    "build/eco/src/rtl/dde_accumulator.v",
+    "build/eco/src/rtl/dde_matched_filter.v",
+    "build/eco/src/rtl/dde_invsqrt_table.v",
+    "build/eco/src/rtl/dde_cand_fifo.v",
+    "build/eco/src/rtl/dde_sram_256x64.v",
+    "build/eco/src/rtl/dde_clock_gate.v"
+  ],
+  "inc": [
+    "build/eco/src/rtl"
+  ],
+  "clocks": [
+    {
+      "port": "clk",
+      "period_ns": 1.25,
+      "target_ns": 1.25
+    }
+  ],
+  "reset": {
+    "port": "rst_n",
+    "active": "low",
+    "sync": true
+  },
+  "bench": {
+    "top": "dde_tb",
+    "files": [
+      "build/eco/src/rtl/dde_top.v",
+      "build/eco/src/rtl/dde_tap_pipe.v",
+      "build/eco/src/rtl/dde_stack_seq.v",
+      "build/eco/src/rtl/dde_reg_solver.v",
+      "build/eco/src/rtl/dde_mult_16x18.v",
+      "build/eco/src/rtl/dde_offset_divider.v",
+      "build/eco/src/rtl/dde_cand_merger.v",
+      "build/eco/src/rtl/dde_apb_regs.v",
+      "build/eco/src/rtl/dde_apb_port.v",
+      "build/eco/src/rtl/dde_sync.v",
+      "build/eco/src/rtl/dde_reset_sync.v",
+      "build/eco/src/tb/dde_tb.sv"
+    ],
+    "inc": [],
+    "data": [
+      "build/eco/src/tests/cases"
+    ],
+    "seconds": 10,
+    "instance": "dut.u_lane0",
+    "plusargs": [
+      "+case=replace_workload +cases=build/eco/src/tests/cases",
+      "+case=replace_stack_end +cases=build/eco/src/tests/cases",
+      "+case=replace_reference +pclk_phase_ns=7.9 +pclk_ns=10.03 +cases=build/eco/src/tests/cases",
+      "+case=replace_overlap +cases=build/eco/src/tests/cases",
+      "+case=replace_reset +cases=build/eco/src/tests/cases",
+      "+case=replace_stack_lengths +cases=build/eco/src/tests/cases",
+      "+case=replace_table +cases=build/eco/src/tests/cases",
+      "+case=saturated +cases=build/eco/src/tests/cases",
+      "+case=queue_full +drops +seed=3 +cases=build/eco/src/tests/cases",
+      "+case=rst_both +pclk_ns=13.7 +cases=build/eco/src/tests/cases",
+      "+case=config_change +cases=build/eco/src/tests/cases",
+      "+case=boundaries +cases=build/eco/src/tests/cases"
+    ]
+  },
+  "spec": "build/eco/src/doc/specification.rst",
+  "model": "build/eco/src/model/dde_model.py",
+  "macros": [
+    "fakeram_256x64"
+  ],
+  "platform": "asap7",
+  "flow": {
+    "config": "flow/lane/setup.tcl",
+    "sdc": [
+      "constraints/lane_func.sdc"
+    ]
+  },
+  "goal": {
+    "figure": "bench_cycles_per_tile",
+    "claimed": null
+  },
+  "lineage": {
+    "kind": "own",
+    "documents": []
+  }
+}
--- /dev/null
+++ b/designs/top_eco.json
@@ -0,0 +1,100 @@
+{
+  "top": "dde_top",
+  "files": [
+    "build/eco/src/rtl/dde_top.v",
+    "build/eco/src/rtl/dde_tap_pipe.v",
+    "build/eco/src/rtl/dde_stack_seq.v",
+    "build/eco/src/rtl/dde_reg_solver.v",
+    "build/eco/src/rtl/dde_mult_16x18.v",
+    "build/eco/src/rtl/dde_offset_divider.v",
+    "build/eco/src/rtl/dde_cand_merger.v",
+    "build/eco/src/rtl/dde_apb_regs.v",
+    "build/eco/src/rtl/dde_apb_port.v",
+    "build/eco/src/rtl/dde_sync.v",
+    "build/eco/src/rtl/dde_reset_sync.v",
+    "build/eco/src/rtl/dde_lane.v",
+    "build/eco/src/rtl/dde_lane_ctrl.v",
+    "build/eco/src/rtl/dde_flatfield.v",
+    "build/eco/src/rtl/dde_correlator.v",
+    "build/eco/src/rtl/dde_shifter.v",
+    "build/eco/src/rtl/dde_accumulator.v",
+    "build/eco/src/rtl/dde_matched_filter.v",
+    "build/eco/src/rtl/dde_invsqrt_table.v",
+    "build/eco/src/rtl/dde_cand_fifo.v",
+    "build/eco/src/rtl/dde_sram_256x64.v",
+    "build/eco/src/rtl/dde_clock_gate.v"
+  ],
+  "inc": [
+    "build/eco/src/rtl"
+  ],
+  "clocks": [
+    {
+      "port": "clk",
+      "period_ns": 1.25,
+      "target_ns": 1.25
+    },
+    {
+      "port": "pclk",
+      "period_ns": 10,
+      "target_ns": 10
+    }
+  ],
+  "reset": {
+    "port": "rst_n",
+    "active": "low",
+    "sync": false
+  },
+  "more_resets": [
+    {
+      "port": "presetn",
+      "active": "low",
+      "sync": false
+    }
+  ],
+  "bench": {
+    "top": "dde_tb",
+    "files": [
+      "build/eco/src/tb/dde_tb.sv"
+    ],
+    "inc": [],
+    "data": [
+      "build/eco/src/tests/cases"
+    ],
+    "seconds": 10,
+    "plusargs": [
+      "+case=replace_workload +cases=build/eco/src/tests/cases",
+      "+case=replace_stack_end +cases=build/eco/src/tests/cases",
+      "+case=replace_reference +pclk_phase_ns=7.9 +pclk_ns=10.03 +cases=build/eco/src/tests/cases",
+      "+case=replace_overlap +cases=build/eco/src/tests/cases",
+      "+case=replace_reset +cases=build/eco/src/tests/cases",
+      "+case=replace_stack_lengths +cases=build/eco/src/tests/cases",
+      "+case=replace_table +cases=build/eco/src/tests/cases",
+      "+case=saturated +cases=build/eco/src/tests/cases",
+      "+case=queue_full +drops +seed=3 +cases=build/eco/src/tests/cases",
+      "+case=rst_both +pclk_ns=13.7 +cases=build/eco/src/tests/cases",
+      "+case=config_change +cases=build/eco/src/tests/cases",
+      "+case=boundaries +cases=build/eco/src/tests/cases"
+    ]
+  },
+  "spec": "build/eco/src/doc/specification.rst",
+  "model": "build/eco/src/model/dde_model.py",
+  "macros": [
+    "fakeram_256x64",
+    "dde_lane"
+  ],
+  "platform": "asap7",
+  "flow": {
+    "config": "flow/top/setup.tcl",
+    "sdc": [
+      "constraints/top_func.sdc"
+    ]
+  },
+  "goal": {
+    "figure": "bench_cycles_per_tile",
+    "claimed": null
+  },
+  "lineage": {
+    "kind": "own",
+    "documents": []
+  }
+}
