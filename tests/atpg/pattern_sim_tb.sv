// Scan patterns applied to the gate-level netlist through shift, capture and unload
`timescale 1ns/10ps

module pattern_sim_tb;

  // Ports, the netlist instance and the per-cell tasks, written for each netlist by pattern_sim.py
  `include "psim_design.vh"

  localparam int MAX_DIFFS = 3;
  localparam int SERIAL = 0;
  localparam int PARALLEL = 1;
  localparam int STOP_DEFINITE = 1;
  localparam int STOP_CHAINS = 2;
  localparam int START_UNKNOWN = 0;
  localparam int START_ONES = 2;

  integer jobs;
  integer code;
  integer kind;
  integer job;
  integer fault;
  integer faults;
  integer mode;
  integer stop_rule;
  integer stop_chains;
  integer patterns;
  integer pattern;
  integer capture;
  integer unload_pattern;
  integer edge_index;
  integer bit_index;
  integer definite;
  integer unknown;
  integer diffs;
  logic [31:0] definite_chains;
  logic [CHAINS-1:0] shifting;
  logic [FAULTS:0] chosen_faults;
  integer start;
  logic stopped;
  logic definite_other;
  logic have_unload;
  logic scrub_level;

  logic [RESETS-1:0] pattern_resets;
  logic [INPUTS-1:0] pattern_inputs;
  logic [OUTPUTS-1:0] output_expect;
  logic [OUTPUTS-1:0] output_care;
  logic [CHAINS-1:0] load_data [SHIFT_EDGES];
  logic [CHAINS-1:0] next_expect [SHIFT_EDGES];
  logic [CHAINS-1:0] next_care [SHIFT_EDGES];
  logic [CHAINS-1:0] unload_expect [SHIFT_EDGES];
  logic [CHAINS-1:0] unload_care [SHIFT_EDGES];
  logic [FLOPS-1:0] flop_load;
  logic [FLOPS-1:0] flop_expect;
  logic [FLOPS-1:0] flop_care;
  logic [FLOPS-1:0] flop_state;

  task automatic report_diff(input string where, input integer first, input integer second, input logic got,
                             input logic expected);
    if (got === 1'b0 || got === 1'b1) begin
      if (where != "unload" && !definite_other) begin
        definite_other = 1'b1;
        $display("psim first %0d %0d %s %0d %0d %b %b", job, unload_pattern, where, first, second, got, expected);
      end
      definite++;
      if (stop_rule == STOP_DEFINITE) stopped = 1'b1;
    end else begin
      unknown++;
    end
    if (diffs < MAX_DIFFS) $display("psim diff %0d %0d %s %0d %0d %b %b", job, unload_pattern, where, first, second,
                                    got, expected);
    diffs++;
  endtask

  task automatic start_pattern_counts(input integer index);
    unload_pattern = index;
    definite = 0;
    unknown = 0;
    diffs = 0;
  endtask

  task automatic end_pattern_counts;
    if (unload_pattern >= 0) $display("psim result %0d %0d %0d %0d", job, unload_pattern, definite, unknown);
    unload_pattern = -1;
  endtask

  // One shift of SHIFT_EDGES edges on every clock port, loading load_data and checking the previous
  // pattern's unload at scan_out before each edge.
  task automatic shift(input logic check);
    for (edge_index = 0; edge_index < SHIFT_EDGES && !stopped; edge_index++) begin
      if (check) begin
        for (bit_index = 0; bit_index < CHAINS; bit_index++) begin
          if (unload_care[edge_index][bit_index] && scan_out[bit_index] !== unload_expect[edge_index][bit_index]) begin
            if ((scan_out[bit_index] === 1'b0 || scan_out[bit_index] === 1'b1) && !definite_chains[bit_index]) begin
              definite_chains |= 1 << bit_index;
              $display("psim first %0d %0d unload %0d %0d %b %b", job, unload_pattern, bit_index, edge_index,
                       scan_out[bit_index], unload_expect[edge_index][bit_index]);
            end
            report_diff("unload", bit_index, edge_index, scan_out[bit_index], unload_expect[edge_index][bit_index]);
          end
        end
        if (stop_rule == STOP_CHAINS && (definite_chains & stop_chains) == stop_chains) stopped = 1'b1;
      end
      scan_in = load_data[edge_index];
      #1 clocks = '1;
      #4 clocks = '0;
      #5;
    end
  endtask

  // Capture window: PIs and resets applied with the clocks low, outputs strobed, one edge on one port. The
  // pattern does not give scan_in here, so it is unknown.
  task automatic capture_window;
    scan_enable = 1'b0;
    scan_in = 'x;
    inputs = pattern_inputs;
    resets = pattern_resets;
    #2;
    for (bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
      if (output_care[bit_index] && outputs[bit_index] !== output_expect[bit_index]) begin
        report_diff("output", bit_index, 0, outputs[bit_index], output_expect[bit_index]);
      end
    end
    #1 clocks[capture] = 1'b1;
    #4 clocks = '0;
    #2;
    resets = '1;
    inputs = '0;
    scan_enable = 1'b1;
    #3;
  endtask

  task automatic shift_state;
    scan_enable = 1'b1;
    resets = '1;
    inputs = '0;
    scan_in = '0;
  endtask

  task automatic read_pattern_header;
    code = $fscanf(jobs, "%d %d %h %h %h %h", pattern, capture, pattern_resets, pattern_inputs, output_expect,
                   output_care);
  endtask

  // Chains that the run's faults cannot disturb are loaded and unloaded in parallel, with their clock pins
  // held through the shift, so the run pays only for the chains that shift.
  task automatic run_serial;
    logic partial;
    partial = shifting != '1;
    have_unload = 1'b0;
    for (integer index = 0; index < patterns; index++) begin
      code = $fscanf(jobs, "%d", kind);
      read_pattern_header();
      for (integer step = 0; step < SHIFT_EDGES; step++) code = $fscanf(jobs, "%h", load_data[step]);
      for (integer step = 0; step < SHIFT_EDGES; step++) code = $fscanf(jobs, "%h %h", next_expect[step], next_care[step]);
      if (partial) code = $fscanf(jobs, "%h %h %h", flop_load, flop_expect, flop_care);
      if (stopped) continue;
      if (partial) begin
        hold_clocks(~shifting, 1'b0);
        hold_clock_nets(shifting);
      end
      shift(have_unload);
      if (have_unload) end_pattern_counts();
      if (stopped) continue;
      if (partial) begin
        force_flops(~shifting, flop_load);
        #1 hold_clocks(~shifting, 1'b1);
        #1 hold_clocks(~shifting, 1'b0);
        #1 release_flops();
        release_clock_nets();
        release_clocks();
        #1;
      end
      start_pattern_counts(pattern);
      if (capture < CLOCKS) capture_window();
      if (partial) compare_flops();
      for (integer step = 0; step < SHIFT_EDGES; step++) begin
        unload_expect[step] = next_expect[step];
        unload_care[step] = next_care[step];
      end
      have_unload = 1'b1;
    end
    if (!stopped) begin
      for (integer step = 0; step < SHIFT_EDGES; step++) load_data[step] = '0;
      if (partial) begin
        hold_clocks(~shifting, 1'b0);
        hold_clock_nets(shifting);
      end
      shift(1'b1);
    end
    release_clock_nets();
    release_clocks();
    end_pattern_counts();
  endtask

  task automatic compare_flops;
    read_flops(flop_state);
    if (((flop_state ^ flop_expect) & flop_care) === '0) return;
    for (integer flop = 0; flop < FLOPS; flop++) begin
      if (flop_care[flop] && flop_state[flop] !== flop_expect[flop]) begin
        report_diff("flop", flop, 0, flop_state[flop], flop_expect[flop]);
      end
    end
  endtask

  task automatic run_parallel;
    for (integer index = 0; index < patterns; index++) begin
      code = $fscanf(jobs, "%d", kind);
      read_pattern_header();
      code = $fscanf(jobs, "%h %h %h", flop_load, flop_expect, flop_care);
      if (stopped) continue;
      start_pattern_counts(pattern);
      shift_state();
      #1 force_flops('1, flop_load);
      repeat (3) begin
        #1 clocks = '1;
        #4 clocks = '0;
        #5;
      end
      release_flops();
      #1;
      if (capture < CLOCKS) capture_window();
      compare_flops();
      end_pattern_counts();
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("jobs=%s", path)) begin
      $display("psim error: no +jobs file");
      $finish;
    end
    jobs = $fopen(path, "r");
    if (jobs == 0) begin
      $display("psim error: cannot read %s", path);
      $finish;
    end
    clocks = '0;
    hold_loads = !$test$plusargs("no_hold");
    scrub_level = 1'b0;
    fault_select = '0;
    shift_state();
    force_sram_outputs();
    forever begin
      code = $fscanf(jobs, "%d", kind);
      if (code != 1 || kind == 0) break;
      code = $fscanf(jobs, "%d %d %d %h %h %d %d %d", job, mode, stop_rule, stop_chains, shifting, start, patterns,
                     faults);
      chosen_faults = '0;
      for (integer index = 0; index < faults; index++) begin
        code = $fscanf(jobs, "%d", fault);
        chosen_faults[fault] = 1'b1;
      end
      stopped = 1'b0;
      definite_chains = 0;
      definite_other = 1'b0;
      start_pattern_counts(-1);
      fault_select = '0;
      release_flops();
      release_clock_nets();
      release_clocks();
      scrub_level = ~scrub_level;
      scrub(scrub_level);
      shift_state();
      #10;

      // A known start state, loaded before the faults act, for faults that an unknown start leaves unknown
      if (start != START_UNKNOWN) begin
        force_flops('1, start == START_ONES ? '1 : '0);
        repeat (3) begin
          #1 clocks = '1;
          #4 clocks = '0;
          #5;
        end
        release_flops();
        #10;
      end
      fault_select = chosen_faults;
      #10;
      if (mode == SERIAL) run_serial();
      else run_parallel();
      $display("psim job %0d %s %h %0t", job, stopped ? "stopped" : "done", definite_chains, $time);
      $fflush();
    end
    $display("psim end");
    $finish;
  end

endmodule
