// Front-end stream and packet decoder testbench
`timescale 1ns / 1ps
module frontend_tb;

  localparam int MAX_LINES = 8192;

  logic        sample_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        sample_rst_n = 1'b1;
  logic        core_rst_n = 1'b1;
  logic        core_rst_sync_n;
  logic [31:0] in_data = '0;
  logic [1:0]  in_type = '0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] ds_data;
  logic        ds_frame;
  logic        ds_valid;
  logic        ds_ready = 1'b0;
  logic        pilot_wr_req;
  logic        pilot_wr_antenna;
  logic [7:0]  pilot_wr_addr;
  logic [63:0] pilot_wr_data;
  logic        pilot_wr_gnt;
  logic        gram_wr_req;
  logic [1:0]  gram_wr_bank;
  logic [7:0]  gram_wr_addr;
  logic [63:0] gram_wr_data;
  logic        gram_wr_gnt;
  logic        history_wr_valid;
  logic [9:0]  history_wr_index;
  logic [31:0] history_wr_data;
  logic        history_wr_ready;
  logic        history_wr_pending;
  logic [31:0] ctrl_reg [16];
  logic [3:0]  hyp_count;
  logic [18:0] hyp_entry [12];
  logic [7:0]  gram_valid;
  logic        gram_write;
  logic [1:0]  pilot_copy;
  logic        bad_packet;
  logic        est_start = 1'b0;
  logic        win_waiting;
  logic        win_half;
  logic [8:0]  win_pilot_start;
  logic [7:0]  win_skipped;
  logic        win_take = 1'b0;
  logic        win_release = 1'b0;

  // Bench-side memory reads
  logic        pilot_rd_a = 1'b0;
  logic        pilot_rd_b = 1'b0;
  logic [7:0]  pilot_rd_addr = '0;
  logic [63:0] pilot_data_a;
  logic [63:0] pilot_data_b;
  logic        gram_rd = 1'b0;
  logic [7:0]  gram_rd_addr = '0;
  logic [63:0] gram_data [4];
  logic        history_rd = 1'b0;
  logic [9:0]  history_rd_index = '0;
  logic [31:0] history_data [4];
  logic        history_rd_valid;

  string       commands [MAX_LINES];
  int          command_count = 0;
  logic [33:0] expected [$];
  int          capture_lengths [$];
  int          pilot_starts [$];
  int          errors = 0;
  int          received = 0;
  int          words = 0;
  int          checkpoints = 0;
  int          windows_checked = 0;
  int          history_samples = 0;
  int          offers_accepted = 0;
  int          dropped = 0;
  bit          offers_full = 1'b0;
  bit          ds_hold = 1'b0;
  bit          finished = 1'b0;

  // Windows seen on the output, for the capture check
  logic [31:0] window [512];
  int          window_length = 0;
  int          window_start = 0;
  int          window_fill = 0;
  bit          window_open = 1'b0;
  bit          window_done = 1'b0;
  int          skipped_expected = 0;
  logic [31:0] done_window [512];
  int          done_length = 0;
  int          done_start = 0;

  frontend dut (
    .sample_clk(sample_clk), .core_clk(core_clk), .sample_rst_n(sample_rst_n), .core_rst_n(core_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .core_rst_sync_n(core_rst_sync_n),
    .in_data(in_data), .in_type(in_type), .in_valid(in_valid), .in_ready(in_ready),
    .ds_data(ds_data), .ds_frame(ds_frame), .ds_valid(ds_valid), .ds_ready(ds_ready),
    .pilot_wr_req(pilot_wr_req), .pilot_wr_antenna(pilot_wr_antenna), .pilot_wr_addr(pilot_wr_addr),
    .pilot_wr_data(pilot_wr_data), .pilot_wr_gnt(pilot_wr_gnt),
    .gram_wr_req(gram_wr_req), .gram_wr_bank(gram_wr_bank), .gram_wr_addr(gram_wr_addr),
    .gram_wr_data(gram_wr_data), .gram_wr_gnt(gram_wr_gnt),
    .history_wr_valid(history_wr_valid), .history_wr_index(history_wr_index), .history_wr_data(history_wr_data),
    .history_wr_ready(history_wr_ready), .history_wr_pending(history_wr_pending),
    .ctrl_reg(ctrl_reg), .hyp_count(hyp_count), .hyp_entry(hyp_entry), .gram_valid(gram_valid),
    .gram_write(gram_write), .pilot_copy(pilot_copy), .bad_packet(bad_packet), .est_start(est_start),
    .win_waiting(win_waiting), .win_half(win_half), .win_pilot_start(win_pilot_start), .win_skipped(win_skipped),
    .win_take(win_take), .win_release(win_release)
  );

  pilot_ref u_pilot_ref (
    .clk(core_clk), .rst_n(core_rst_sync_n),
    .rd_en_a(pilot_rd_a), .rd_en_b(pilot_rd_b), .rd_addr_a(pilot_rd_addr), .rd_addr_b(pilot_rd_addr),
    .rd_data_a(pilot_data_a), .rd_data_b(pilot_data_b),
    .wr_req(pilot_wr_req), .wr_antenna(pilot_wr_antenna), .wr_addr(pilot_wr_addr), .wr_data(pilot_wr_data),
    .wr_gnt(pilot_wr_gnt)
  );

  gram_store u_gram_store (
    .clk(core_clk), .rst_n(core_rst_sync_n),
    .rd_en(gram_rd), .rd_addr(gram_rd_addr), .rd_data(gram_data),
    .wr_req(gram_wr_req), .wr_bank(gram_wr_bank), .wr_addr(gram_wr_addr), .wr_data(gram_wr_data),
    .wr_gnt(gram_wr_gnt)
  );

  sample_history u_sample_history (
    .clk(core_clk), .rst_n(core_rst_sync_n), .scan_en(1'b0),
    .wr_valid(history_wr_valid), .wr_index(history_wr_index), .wr_data(history_wr_data),
    .wr_ready(history_wr_ready), .wr_pending(history_wr_pending),
    .rd_en(history_rd), .rd_index(history_rd_index), .rd_data(history_data), .rd_valid(history_rd_valid)
  );

  always #6.25 sample_clk = ~sample_clk;
  always #3.333 core_clk = ~core_clk;

  // Bench inputs change 1 ns after the rising edge, as register outputs do. A clock gate's
  // latch takes its enable while the clock is low, and the simulator clocks the gated registers
  // after the edge's nonblocking updates, so an input changed on the edge would be taken at
  // that edge.

  function automatic void fail(input string message);
    errors++;
    if (errors <= 25) $display("%0t ERROR %s", $time, message);
  endfunction

  // Read the case file
  initial begin
    int handle;
    string path;
    string text;
    int frame;
    int value;
    int start;
    if (!$value$plusargs("case=%s", path)) path = "build/frontend/frontend_case.txt";
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "BENCH FAIL cannot open %s", path);
    while (!$feof(handle)) begin
      text = "";
      void'($fgets(text, handle));
      if (text.len() == 0) continue;
      if (text[0] == "O" || text[0] == "Y") begin
        void'($sscanf(text.substr(2, text.len() - 1), "%h %h", frame, value));
        expected.push_back({text[0] == "Y", frame[0], value[31:0]});
      end else if (text[0] == "L") begin
        void'($sscanf(text, "L %h %h", value, start));
        capture_lengths.push_back(value);
        pilot_starts.push_back(start);
      end else begin
        commands[command_count] = text;
        command_count++;
      end
    end
    $fclose(handle);
    $display("frontend_tb: %0d commands, %0d expected samples from %s", command_count, expected.size(), path);
  end

  // Output stream against the model, with back-pressure
  // Samples taken before a sample reset (Y lines) may stop leaving at any point. From the first
  // one that does not match, all of them count as dropped.
  always @(posedge core_clk) begin
    if (ds_valid && ds_ready) begin
      if (expected.size() > 0 && expected[0][33] && {ds_frame, ds_data} !== expected[0][32:0]) begin
        while (expected.size() > 0 && expected[0][33]) begin
          void'(expected.pop_front());
          dropped++;
        end
        $display("frontend_tb: %0d samples taken before the sample reset dropped", dropped);
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected sample %08x", ds_data));
      end else begin
        if ({ds_frame, ds_data} !== expected[0][32:0]) begin
          fail($sformatf("sample %0d: got %0d %08x, expected %0d %08x", received, ds_frame, ds_data,
                         expected[0][32], expected[0][31:0]));
        end
        void'(expected.pop_front());
      end
      received++;
      track_window(ds_frame, ds_data);
    end
    ds_ready <= #1 ($urandom_range(0, 3) != 0) && !ds_hold;
  end

  function automatic void track_window(input logic frame, input logic [31:0] sample);
    if (frame) begin
      if (window_open) skipped_expected++;
      window_open = 1'b1;
      window_fill = 0;
      window_length = capture_lengths.size() > 0 ? capture_lengths.pop_front() : 512;
      window_start = pilot_starts.size() > 0 ? pilot_starts.pop_front() : 0;
    end
    if (window_open) begin
      window[window_fill] = sample;
      window_fill++;
      if (window_fill == window_length) begin
        if (window_done) skipped_expected++;
        done_window = window;
        done_length = window_length;
        done_start = window_start;
        window_done = 1'b1;
        window_open = 1'b0;
      end
    end
  endfunction

  // History reads: three cycles from the request, samples n to n+3
  int          core_cycle = 0;
  int          read_cycles [$];
  int          read_starts [$];

  always @(posedge core_clk) begin
    core_cycle++;
    if (history_rd) begin
      read_cycles.push_back(core_cycle);
      read_starts.push_back(history_rd_index[8:0]);
    end
    if (history_rd_valid && core_rst_sync_n && core_cycle > 20) begin
      if (read_cycles.size() == 0) begin
        fail("history data without a read");
      end else begin
        int start;
        if (core_cycle - read_cycles[0] != 3) fail($sformatf("history read latency %0d", core_cycle - read_cycles[0]));
        start = read_starts[0];
        void'(read_cycles.pop_front());
        void'(read_starts.pop_front());
        for (int k = 0; k < 4; k++) begin
          if (start + k < done_length && history_data[k] !== done_window[start + k]) begin
            fail($sformatf("window sample %0d: %08x, expected %08x", start + k, history_data[k], done_window[start + k]));
          end
        end
        history_samples += 4;
      end
    end
  end

  // Estimator stand-in: take each waiting window, read it back, release it
  initial begin
    forever begin
      @(posedge core_clk);
      if (win_waiting && core_rst_sync_n && !finished) begin
        // Capture taps the stream ahead of the output buffer, so the port may lag a few samples
        for (int wait_cycles = 0; wait_cycles < 100 && !window_done; wait_cycles++) @(posedge core_clk);
        if (!window_done) begin
          fail("window offered that the output never completed");
        end else begin
          if (win_pilot_start != done_start[8:0]) fail($sformatf("pilot start %0d, expected %0d", win_pilot_start, done_start));
          if (win_skipped != skipped_expected[7:0]) fail($sformatf("skipped %0d, expected %0d", win_skipped, skipped_expected));
          win_take <= #1 1'b1;
          @(posedge core_clk);
          win_take <= #1 1'b0;
          window_done = 1'b0;
          skipped_expected = 0;
          for (int n = 0; n < done_length; n += 4) begin
            history_rd <= #1 1'b1;
            history_rd_index <= #1 {win_half, n[8:0]};
            @(posedge core_clk);
            history_rd <= #1 ($urandom_range(0, 1) == 0) && (n + 4 < done_length);
            if (history_rd) begin
              n += 4;
              if (n < done_length) history_rd_index <= #1 {win_half, n[8:0]};
              @(posedge core_clk);
              history_rd <= #1 1'b0;
            end
          end
          repeat (4) @(posedge core_clk);
          if (read_cycles.size() != 0) fail("history reads never answered");
          windows_checked++;
          win_release <= #1 1'b1;
          @(posedge core_clk);
          win_release <= #1 1'b0;
        end
      end
    end
  end

  // Drain: long enough for the FIFO, the memory writes and the derotator
  task automatic drain();
    in_valid <= #1 1'b0;
    repeat (400) @(posedge core_clk);
  endtask

  task automatic checkpoint(input string text);
    int bad;
    int valid_bits;
    int copies;
    int count;
    logic [31:0] registers [9];
    logic [31:0] table_entries [12];
    int fields;
    fields = $sscanf(text, "C %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                     bad, valid_bits, copies, count,
                     registers[0], registers[1], registers[2], registers[3], registers[4],
                     registers[5], registers[6], registers[7], registers[8],
                     table_entries[0], table_entries[1], table_entries[2], table_entries[3],
                     table_entries[4], table_entries[5], table_entries[6], table_entries[7],
                     table_entries[8], table_entries[9], table_entries[10], table_entries[11]);
    if (fields != 25) fail($sformatf("unparsed checkpoint line: %s", text));
    checkpoints++;
    if (bad_packet != bad[0]) fail($sformatf("bad_packet %0d, expected %0d at %s", bad_packet, bad, text.substr(text.len() > 20 ? text.len() - 40 : 0, text.len() - 1)));
    if (gram_valid != valid_bits[7:0]) fail($sformatf("gram_valid %02x, expected %02x", gram_valid, valid_bits));
    if (pilot_copy != copies[1:0]) fail($sformatf("pilot_copy %0d, expected %0d", pilot_copy, copies));
    if (hyp_count != count[3:0]) fail($sformatf("hyp_count %0d, expected %0d", hyp_count, count));
    for (int index = 0; index < 9; index++) begin
      if (ctrl_reg[index] !== registers[index]) fail($sformatf("register %0d is %08x, expected %08x", index, ctrl_reg[index], registers[index]));
    end
    for (int index = 9; index < 16; index++) begin
      if (ctrl_reg[index] !== 32'd0) fail($sformatf("reserved register %0d is %08x", index, ctrl_reg[index]));
    end
    for (int index = 0; index < count; index++) begin
      if (hyp_entry[index] !== table_entries[index][18:0]) fail($sformatf("hypothesis %0d is %05x, expected %05x", index, hyp_entry[index], table_entries[index]));
    end
  endtask

  task automatic memory_check(input string text);
    int select;
    int address;
    logic [63:0] value;
    void'($sscanf(text.substr(2, text.len() - 1), "%h %h %h", select, address, value));
    @(posedge core_clk);
    if (text[0] == "P") begin
      pilot_rd_a <= #1 (select == 0);
      pilot_rd_b <= #1 (select == 1);
      pilot_rd_addr <= #1 address[7:0];
    end else begin
      gram_rd <= #1 1'b1;
      gram_rd_addr <= #1 address[7:0];
    end
    @(posedge core_clk);
    pilot_rd_a <= #1 1'b0;
    pilot_rd_b <= #1 1'b0;
    gram_rd <= #1 1'b0;
    @(posedge core_clk);
    #0.1;
    if (text[0] == "P" && (select == 0 ? pilot_data_a : pilot_data_b) !== value) begin
      fail($sformatf("pilot %0d word %02x: %016x, expected %016x", select, address, select == 0 ? pilot_data_a : pilot_data_b, value));
    end
    if (text[0] == "G" && gram_data[select] !== value) begin
      fail($sformatf("Gram bank %0d word %02x: %016x, expected %016x", select, address, gram_data[select], value));
    end
  endtask

  task automatic wait_ready();
    int cycles;
    cycles = 0;
    while (!in_ready && cycles < 100) begin
      @(posedge sample_clk);
      cycles++;
    end
    if (!in_ready) fail("in_ready stayed low after a reset");
  endtask

  // Command sequencer
  initial begin
    int word_type;
    logic [31:0] word_data;
    // Resets fall after time 0 so that gated registers see the edge
    #5;
    sample_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #60;
    sample_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_ready();
    for (int line = 0; line < command_count; line++) begin
      case (commands[line][0])
        "W": begin
          void'($sscanf(commands[line], "W %h %h", word_type, word_data));
          @(posedge sample_clk);
          while ($urandom_range(0, 3) == 0) begin
            in_valid <= #1 1'b0;
            @(posedge sample_clk);
          end
          in_valid <= #1 1'b1;
          in_type <= #1 word_type[1:0];
          in_data <= #1 word_data;
          @(posedge sample_clk);
          while (!in_ready) @(posedge sample_clk);
          in_valid <= #1 1'b0;
          words++;
        end
        "D": drain();
        "H": ds_hold = 1'b1;
        "U": ds_hold = 1'b0;
        "F": begin
          // Offer a sample while ds_data is held, until the FIFO stays full
          void'($sscanf(commands[line], "F %h", word_data));
          if (!offers_full) begin
            @(posedge sample_clk);
            in_valid <= #1 1'b1;
            in_type <= #1 2'd0;
            in_data <= #1 word_data;
            for (int low = 0; low < 32 && !offers_full; low++) begin
              @(posedge sample_clk);
              if (in_ready) break;
              if (low == 31) offers_full = 1'b1;
            end
            if (!offers_full) offers_accepted++;
            in_valid <= #1 1'b0;
            if (offers_full) $display("frontend_tb: FIFO full after %0d offered samples", offers_accepted);
          end
        end
        "E": begin
          @(posedge core_clk);
          est_start <= #1 1'b1;
          @(posedge core_clk);
          est_start <= #1 1'b0;
          repeat (2) @(posedge core_clk);
        end
        "C": begin
          drain();
          checkpoint(commands[line]);
          if (checkpoints % 5 == 0) $display("frontend_tb: %0d checkpoints, %0d words, %0d samples out, %0d errors", checkpoints, words, received, errors);
        end
        "P", "G": memory_check(commands[line]);
        "S": begin
          drain();
          @(posedge sample_clk);
          sample_rst_n <= #1 1'b0;
          repeat (6) @(posedge sample_clk);
          sample_rst_n <= #1 1'b1;
          wait_ready();
        end
        "R": begin
          drain();
          @(posedge core_clk);
          core_rst_n <= #1 1'b0;
          window_open = 1'b0;
          window_done = 1'b0;
          skipped_expected = 0;
          repeat (8) @(posedge core_clk);
          core_rst_n <= #1 1'b1;
          wait_ready();
        end
        "X": begin
          drain();
          finished = 1'b1;
          if (expected.size() != 0) fail($sformatf("%0d expected samples never left", expected.size()));
          if (windows_checked < 4) fail($sformatf("only %0d windows checked", windows_checked));
          $display("frontend_tb: %0d words in, %0d samples out, %0d checkpoints, %0d windows and %0d history samples read back",
                   words, received, checkpoints, windows_checked, history_samples);
          if (errors == 0) $display("BENCH PASS");
          else $display("BENCH FAIL %0d errors", errors);
          $finish;
        end
        default: fail($sformatf("unknown command %s", commands[line]));
      endcase
      if (finished) break;
    end
    if (!finished) begin
      $display("BENCH FAIL case file has no end");
      $finish;
    end
  end

  initial begin
    #20000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
