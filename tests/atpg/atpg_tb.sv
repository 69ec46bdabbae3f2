// Stuck-at pattern bench that plays a STIL file on the gate-level netlist.
`timescale 1ns/1ps

module atpg_tb;

  // STIL READER
  import "DPI-C" function int stil_read(input string path);
  import "DPI-C" function string stil_error();
  import "DPI-C" function int stil_signal_count();
  import "DPI-C" function string stil_signal_name(input int index);
  import "DPI-C" function int stil_signal_output(input int index);
  import "DPI-C" function int stil_signal_clock(input int index);
  import "DPI-C" function int stil_chain_count();
  import "DPI-C" function string stil_chain_name(input int chain);
  import "DPI-C" function int stil_chain_length(input int chain);
  import "DPI-C" function int stil_chain_first_cell(input int chain);
  import "DPI-C" function int stil_cell_count();
  import "DPI-C" function string stil_cell_name(input int position);
  import "DPI-C" function int stil_cell_chain(input int position);
  import "DPI-C" function int stil_pattern_count();
  import "DPI-C" function int stil_pattern_number(input int pattern);
  import "DPI-C" function int stil_pattern_capture(input int pattern);
  import "DPI-C" function string stil_load_string(input int pattern);
  import "DPI-C" function string stil_expect_string(input int pattern);
  import "DPI-C" function int stil_begin_serial(input int last);
  import "DPI-C" function int stil_begin_parallel(input int pattern, input int skip_preload, input int load_pulses);
  import "DPI-C" function int stil_next_cycle();
  import "DPI-C" function int stil_cycle_phase();
  import "DPI-C" function int stil_cycle_release();
  import "DPI-C" function longint stil_cycle_period_ps();
  import "DPI-C" function int stil_event_count();
  import "DPI-C" function longint stil_event(input int index);
  import "DPI-C" function string stil_strobe_where(input int index);

  localparam int MAX_CHAINS = 32;
  localparam int PHASE_LOAD = 2;
  localparam int SLOT_SCAN_IN = 100;
  localparam int SLOT_SCAN_OUT = 200;

  // TESTER PORTS
  // Only the ports that the STIL file declares are driven. The rest, and every functional input,
  // stay X.
  logic clk = 1'bx;
  logic hclk = 1'bx;
  logic rst_n = 1'bx;
  logic hresetn = 1'bx;
  logic scan_en = 1'bx;
  logic test_mode = 1'bx;
  logic [MAX_CHAINS-1:0] scan_in = 'x;
  wire  [MAX_CHAINS-1:0] scan_out;

  // DESIGN, CELLS AND FAULTS
  // Both includes are written into the build folder: the netlist's instance with its cells in the
  // order of the STIL file's ScanCells, and the fault sites of an injection list. The first also
  // declares si_value, which feeds every scan cell's SI pin during a parallel load, and qn_value,
  // which holds the cells' outputs after a capture.
  `include "atpg_design.svh"
  `include "atpg_faults.svh"

  // SETTINGS
  string stil_path;
  string mode;
  int first_number;
  int last_number;
  int load_pulses;
  int report_limit;
  int with_chain_test;
  string fault_kind;

  // COUNTS
  int slot_of [];
  int clock_signal [];
  longint bits_compared;
  longint mismatches;
  longint unknown_results;
  longint cycles_played;
  longint chain_compared [];
  longint chain_mismatches [];
  int reported;
  int fault_active;
  int fault_index;
  longint definite_mismatches;

  // RESULTS
  function automatic void fail_now(string reason);
    $display("ATPG SIM FAIL: %s", reason);
    $fatal(1, "ATPG SIM FAIL: %s", reason);
  endfunction

  function automatic void drive(int slot, logic value);
    if (slot >= SLOT_SCAN_IN && slot < SLOT_SCAN_IN + MAX_CHAINS) begin
      scan_in[slot - SLOT_SCAN_IN] = value;
    end else begin
      case (slot)
        0: clk = value;
        1: hclk = value;
        2: rst_n = value;
        3: hresetn = value;
        4: scan_en = value;
        5: test_mode = value;
        default: fail_now($sformatf("no input port in slot %0d", slot));
      endcase
    end
  endfunction

  // Every STIL signal must be one of the bench's tester ports.
  function automatic int slot_for(string name);
    int index;
    case (name)
      "clk": return 0;
      "hclk": return 1;
      "rst_n": return 2;
      "hresetn": return 3;
      "scan_en": return 4;
      "test_mode": return 5;
      default: ;
    endcase
    if ($sscanf(name, "scan_in[%d]", index) == 1 && name == $sformatf("scan_in[%0d]", index) &&
        index < MAX_CHAINS) begin
      return SLOT_SCAN_IN + index;
    end
    if ($sscanf(name, "scan_out[%d]", index) == 1 && name == $sformatf("scan_out[%0d]", index) &&
        index < MAX_CHAINS) begin
      return SLOT_SCAN_OUT + index;
    end
    return -1;
  endfunction

  function automatic void note_mismatch(string where, string what, logic expected, logic got);
    mismatches++;
    if ($isunknown(got)) begin
      unknown_results++;
    end else begin
      definite_mismatches++;
    end
    if (reported < report_limit && !fault_active) begin
      reported++;
      $display("mismatch: %s expected %s %b got %b", where, what, expected, got);
    end
  endfunction

  // VECTORS
  // One STIL vector: the events of its waveforms in time order. In the last cycle of a parallel
  // load the load wires are released 1 ps after the last clock rises, while every clock is high.
  task automatic play_cycle(input int release_now);
    longint period;
    longint now;
    int count;
    int last_rise;

    period = stil_cycle_period_ps();
    count = stil_event_count();
    now = 0;
    last_rise = -1;
    if (release_now) begin
      for (int index = 0; index < count; index++) begin
        longint packed_event;
        packed_event = stil_event(index);
        if (clock_signal[int'((packed_event >> 8) & 16'hffff)] && byte'(packed_event & 8'hff) == "U") begin
          last_rise = index;
        end
      end
      if (last_rise < 0) begin
        fail_now("the last cycle of a parallel load pulses no clock");
      end
    end

    for (int index = 0; index < count; index++) begin
      longint packed_event;
      longint at;
      int signal;
      byte kind;
      packed_event = stil_event(index);
      at = packed_event >>> 24;
      signal = int'((packed_event >> 8) & 16'hffff);
      kind = byte'(packed_event & 8'hff);
      if (at > now) begin
        #((at - now) * 1ps);
        now = at;
      end
      case (kind)
        "D": drive(slot_of[signal], 1'b0);
        "U": drive(slot_of[signal], 1'b1);
        "Z": drive(slot_of[signal], 1'bz);
        "N": drive(slot_of[signal], 1'bx);
        "X": ;
        "L", "H", "T": begin
          logic expected;
          logic got;
          int chain;
          chain = slot_of[signal] - SLOT_SCAN_OUT;
          expected = kind == "H" ? 1'b1 : kind == "L" ? 1'b0 : 1'bz;
          got = scan_out[chain];
          bits_compared++;
          chain_compared[chain]++;
          if (got !== expected) begin
            chain_mismatches[chain]++;
            note_mismatch(stil_strobe_where(index), "scan_out", expected, got);
          end
        end
        default: fail_now($sformatf("event '%c' is not played", kind));
      endcase
      if (index == last_rise) begin
        #1ps;
        now = now + 1;
        release_loads();
      end
    end
    if (period > now) begin
      #((period - now) * 1ps);
    end
    cycles_played++;
  endtask

  // SERIAL
  // Every vector from the start of the file to the load that unloads pattern last.
  task automatic run_serial(input int last);
    int status;
    if (stil_begin_serial(last) != 0) begin
      fail_now(stil_error());
    end
    while ((status = stil_next_cycle()) == 1) begin
      play_cycle(0);
    end
    if (status < 0) begin
      fail_now(stil_error());
    end
  endtask

  // PARALLEL
  // The pattern's load is replaced by the load values on every scan cell's SI pin and load_pulses
  // shift clocks; its capture and the vectors before the next load are played as written. The
  // cells' outputs are then compared with the next load's unload data. A fault is put in with the
  // load values, so that the cells off the chains (the reset synchronizer) settle under it in the
  // load's clocks, as in a real load.
  task automatic run_parallel(input int pattern, input int skip_preload);
    int status;
    int loaded;
    string loads;
    string expects;
    if (stil_begin_parallel(pattern, skip_preload, load_pulses) != 0) begin
      fail_now(stil_error());
    end
    loads = stil_load_string(pattern);
    expects = stil_expect_string(pattern);
    if (loads.len() != CELL_COUNT || expects.len() != CELL_COUNT) begin
      fail_now($sformatf("pattern %0d: %s", stil_pattern_number(pattern), stil_error()));
    end
    foreach (si_value[position]) begin
      si_value[position] = loads[position] == "1" ? 1'b0 : 1'b1;
    end
    loaded = 0;
    while ((status = stil_next_cycle()) == 1) begin
      if (stil_cycle_phase() == PHASE_LOAD && !loaded) begin
        set_loads();
        if (fault_active) begin
          fault_apply(fault_index);
        end
        loaded = 1;
      end
      play_cycle(stil_cycle_release());
    end
    if (status < 0) begin
      fail_now(stil_error());
    end
    if (!loaded) begin
      fail_now($sformatf("pattern %0d has no load cycle", stil_pattern_number(pattern)));
    end

    read_cells();
    foreach (qn_value[position]) begin
      logic expected;
      byte wanted;
      wanted = expects[position];
      if (wanted == "X") begin
        continue;
      end
      expected = wanted == "1";
      bits_compared++;
      chain_compared[stil_cell_chain(position)]++;
      if (qn_value[position] !== expected) begin
        chain_mismatches[stil_cell_chain(position)]++;
        note_mismatch($sformatf("pattern %0d chain %s cell %s", stil_pattern_number(pattern),
                                stil_chain_name(stil_cell_chain(position)), stil_cell_name(position)),
                      "QN", expected, qn_value[position]);
      end
    end
  endtask

  function automatic int pattern_index(int number);
    for (int pattern = 0; pattern < stil_pattern_count(); pattern++) begin
      if (stil_pattern_number(pattern) == number) begin
        return pattern;
      end
    end
    return -1;
  endfunction

  function automatic void chain_summary();
    for (int chain = 0; chain < stil_chain_count(); chain++) begin
      $display("chain %s: %0d bits compared, %0d mismatches", stil_chain_name(chain), chain_compared[chain],
               chain_mismatches[chain]);
    end
  endfunction

  // SET-UP
  // The include's cells must be the STIL file's, name by name and in order.
  function automatic void check_setup();
    string name;
    if (stil_read(stil_path) != 0) begin
      fail_now({"cannot read the STIL file: ", stil_error()});
    end
    fill_cell_names();
    if (stil_cell_count() != CELL_COUNT) begin
      fail_now($sformatf("the STIL file has %0d scan cells, the bench's include %0d", stil_cell_count(), CELL_COUNT));
    end
    for (int position = 0; position < CELL_COUNT; position++) begin
      name = stil_cell_name(position);
      if (name != cell_name(position)) begin
        fail_now($sformatf("scan cell %0d is %s in the STIL file and %s in the bench's include", position, name,
                           cell_name(position)));
      end
    end
    slot_of = new[stil_signal_count()];
    clock_signal = new[stil_signal_count()];
    for (int signal = 0; signal < stil_signal_count(); signal++) begin
      slot_of[signal] = slot_for(stil_signal_name(signal));
      clock_signal[signal] = stil_signal_clock(signal);
      if (slot_of[signal] < 0 || (slot_of[signal] >= SLOT_SCAN_OUT) != (stil_signal_output(signal) != 0)) begin
        fail_now($sformatf("STIL signal %s is not a tester port of the bench", stil_signal_name(signal)));
      end
    end
    chain_compared = new[stil_chain_count()];
    chain_mismatches = new[stil_chain_count()];
  endfunction

  // RUNS
  initial begin
    int patterns_run;
    int caught;
    if (!$value$plusargs("stil=%s", stil_path)) begin
      fail_now("+stil=FILE is missing");
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      fail_now("+mode=serial, parallel or faults is missing");
    end
    if (!$value$plusargs("first=%d", first_number)) begin
      first_number = 0;
    end
    if (!$value$plusargs("last=%d", last_number)) begin
      last_number = -1;
    end
    if (!$value$plusargs("load_pulses=%d", load_pulses)) begin
      load_pulses = 3;
    end
    if (!$value$plusargs("report=%d", report_limit)) begin
      report_limit = 10;
    end
    if (!$value$plusargs("chain_test=%d", with_chain_test)) begin
      with_chain_test = 0;
    end
    if (!$value$plusargs("fault_kind=%s", fault_kind)) begin
      fault_kind = "";
    end
    if ((mode == "parallel" || (mode == "faults" && fault_kind == "parallel")) && !LOAD_HARNESS) begin
      fail_now("parallel loads need the netlist copies with the load harness");
    end
    check_setup();
    $display("STIL %s: %0d signals, %0d chains, %0d cells, %0d patterns", stil_path, stil_signal_count(),
             stil_chain_count(), CELL_COUNT, stil_pattern_count());
    if (last_number < 0) begin
      last_number = stil_pattern_number(stil_pattern_count() - 1);
    end

    case (mode)
      "serial": begin
        if (pattern_index(last_number) < 0) begin
          fail_now($sformatf("no pattern %0d", last_number));
        end
        run_serial(last_number);
        chain_summary();
        if (mismatches != 0 || bits_compared == 0) begin
          fail_now($sformatf("serial, patterns 0 to %0d, %0d cycles, %0d bits compared, %0d mismatches (%0d unknown)",
                             last_number, cycles_played, bits_compared, mismatches, unknown_results));
        end
        $display("ATPG SIM PASS: serial, patterns 0 to %0d, %0d cycles, %0d bits compared, 0 mismatches",
                 last_number, cycles_played, bits_compared);
      end

      "parallel": begin
        int previous;
        previous = -2;
        patterns_run = 0;
        for (int pattern = 0; pattern < stil_pattern_count(); pattern++) begin
          int number;
          number = stil_pattern_number(pattern);
          if (number < first_number || number > last_number ||
              !(stil_pattern_capture(pattern) || (with_chain_test && number == 0))) begin
            continue;
          end
          run_parallel(pattern, previous == pattern - 1);
          previous = pattern;
          patterns_run++;
        end
        chain_summary();
        if (patterns_run == 0) begin
          fail_now($sformatf("parallel: no capture pattern from %0d to %0d", first_number, last_number));
        end
        if (mismatches != 0 || bits_compared == 0) begin
          fail_now($sformatf("parallel, %0d patterns, %0d bits compared, %0d mismatches (%0d unknown)", patterns_run,
                             bits_compared, mismatches, unknown_results));
        end
        $display("ATPG SIM PASS: parallel, %0d patterns, %0d bits compared, 0 mismatches", patterns_run,
                 bits_compared);
      end

      "faults": begin
        int good [int];
        int selected [$];
        if (fault_kind != "serial" && fault_kind != "parallel") begin
          fail_now("faults: +fault_kind=serial or parallel is missing");
        end

        // Chain test faults run serially, all others in parallel; each build takes its own kind.
        for (int fault = 0; fault < FAULT_COUNT; fault++) begin
          if ((fault_pattern(fault) == 0) == (fault_kind == "serial")) begin
            selected.push_back(fault);
          end
        end
        if (selected.size() == 0) begin
          fail_now($sformatf("faults: the injection list holds no %s fault", fault_kind));
        end

        // The good machine must pass each pattern that the list names before a fault is put in.
        foreach (selected[item]) begin
          int fault;
          int pattern;
          fault = selected[item];
          pattern = pattern_index(fault_pattern(fault));
          if (pattern < 0) begin
            fail_now($sformatf("fault %s names no pattern of the STIL file", fault_text(fault)));
          end
          if (good.exists(pattern)) begin
            continue;
          end
          mismatches = 0;
          bits_compared = 0;
          if (fault_kind == "serial") begin
            run_serial(0);
          end else begin
            run_parallel(pattern, 0);
          end
          if (mismatches != 0 || bits_compared == 0) begin
            fail_now($sformatf("the good machine gives %0d mismatches in %0d bits at pattern %0d",
                               mismatches, bits_compared, fault_pattern(fault)));
          end
          good[pattern] = 1;
        end
        $display("good machine: %0d patterns pass", good.num());

        // One fault at a time; caught means a 0 read where 1 was expected, or a 1 for a 0.
        caught = 0;
        foreach (selected[item]) begin
          int fault;
          int pattern;
          longint bits;
          fault = selected[item];
          pattern = pattern_index(fault_pattern(fault));
          mismatches = 0;
          definite_mismatches = 0;
          unknown_results = 0;
          bits_compared = 0;
          fault_index = fault;
          fault_active = 1;
          if (fault_kind == "serial") begin
            fault_apply(fault);
            run_serial(0);
          end else begin
            run_parallel(pattern, 0);
          end
          fault_remove(fault);
          fault_active = 0;
          bits = bits_compared;
          if (definite_mismatches != 0) begin
            caught++;
            $display("caught: %s, %0d mismatches, %0d unknown", fault_text(fault), definite_mismatches,
                     unknown_results);
          end else begin
            $display("not caught: %s, %0d bits compared, %0d unknown", fault_text(fault), bits, unknown_results);
          end
        end
        if (caught != selected.size()) begin
          $display("ATPG FAULT FAIL: %0d of %0d %s faults caught", caught, selected.size(), fault_kind);
          $fatal(1, "ATPG FAULT FAIL");
        end
        $display("ATPG FAULT PASS: %0d of %0d %s faults caught", caught, selected.size(), fault_kind);
      end

      default: fail_now({"unknown mode ", mode});
    endcase
    $finish;
  end

endmodule
