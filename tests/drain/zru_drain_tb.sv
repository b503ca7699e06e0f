// Drain buffer reset cases
module zru_drain_tb;
  import zru_pkg::*;

  localparam real HALF_NS = 0.444;
  localparam real DRIVE_NS = 0.2;
  localparam int TIMEOUT_CYCLES = 2000;
  localparam int COMPRESSED_WORDS = 9;
  localparam int RAW_WORDS = 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         dr_valid = 1'b0;
  logic [63:0]  dr_data = '0;
  logic [3:0]   dr_block = '0;
  logic         dr_raw = 1'b0;
  logic         dr_last = 1'b0;
  logic         dr_credit;
  logic         head_valid;
  logic [255:0] head_data;
  logic [3:0]   head_block;
  logic         head_raw;
  logic         head_last;
  logic [1:0]   head_words;
  logic         head_take = 1'b0;
  logic         screen_parity = 1'b0;
  logic [1:0]   half_parity = 2'b00;

  zru_drain_buffer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .screen_parity (screen_parity),
    .dr_valid      (dr_valid),
    .dr_data       (dr_data),
    .dr_block      (dr_block),
    .dr_raw        (dr_raw),
    .dr_last       (dr_last),
    .dr_credit     (dr_credit),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_block    (head_block),
    .head_raw      (head_raw),
    .head_last     (head_last),
    .head_words    (head_words),
    .head_take     (head_take)
  );

  always #(HALF_NS * 1ns) clk = ~clk;

  // expected beats, in the order that the words were sent
  typedef struct {
    logic [255:0] data;
    logic [3:0]   block;
    logic         raw;
    logic         last;
    logic [1:0]   words;
  } beat_t;

  beat_t expected[$];
  int credits = DRAIN_WORDS;
  int cycle = 0;
  int checks = 0;
  int failures = 0;
  int beats_out = 0;
  bit taking = 1'b1;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("drain: FAULT at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Keep the lanes that a beat uses. The others are not read.
  function automatic logic [255:0] used_lanes(logic [255:0] data, logic [1:0] words);
    for (int lane = 0; lane < 4; lane++)
      if (lane > words)
        data[64 * lane +: 64] = '0;
    return data;
  endfunction

  // take every offered head, compare it with the oldest beat, and count
  // the returned credits
  always @(negedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin
      check(!$isunknown(head_valid) && !$isunknown(dr_credit), "unknown head_valid or dr_credit");
      if (dr_credit === 1'b1) begin
        credits++;
        check(credits <= DRAIN_WORDS, $sformatf("%0d credits held, more than %0d", credits, DRAIN_WORDS));
      end
      if (head_valid === 1'b1 && taking) begin
        if (expected.size() == 0) begin
          check(1'b0, "head offered with no beat expected");
        end else begin
          check(used_lanes(head_data, expected[0].words) === expected[0].data && head_block === expected[0].block
                && head_raw === expected[0].raw
                && head_last === expected[0].last && head_words === expected[0].words,
                $sformatf("beat %0d: block %0d last %0d words %0d data %h, expected block %0d last %0d words %0d data %h",
                          beats_out, head_block, head_last, head_words, head_data[63:0], expected[0].block,
                          expected[0].last, expected[0].words, expected[0].data[63:0]));
          void'(expected.pop_front());
        end
        beats_out++;
        #(DRIVE_NS * 1ns) head_take = 1'b1;
      end else begin
        #(DRIVE_NS * 1ns) head_take = 1'b0;
      end
    end else begin
      #(DRIVE_NS * 1ns) head_take = 1'b0;
    end
  end

  task automatic tick();
    @(posedge clk);
    #(DRIVE_NS * 1ns);
  endtask

  // send a block's words under the credits, the first COUNT of them if
  // COUNT is given, and note its beats
  task automatic send_block(logic [3:0] block, bit raw, int tag, int count = 0);
    int words;
    beat_t beat;

    // A block is offered only in its own screen tile, whose parity flips
    // at each block's last word in its half of the buffer.
    words = raw ? RAW_WORDS : COMPRESSED_WORDS;
    screen_parity = half_parity[block[3]];
    beat = '{data: '0, block: block, raw: raw, last: 1'b0, words: 2'd0};
    for (int word = 0; word < (count > 0 ? count : words); word++) begin
      while (credits == 0) begin
        dr_valid = 1'b0;
        tick();
      end
      dr_valid = 1'b1;
      dr_data = {16'(tag), 16'(block), 16'(word), 16'hd0d0};
      dr_block = block;
      dr_raw = raw;
      dr_last = word == words - 1;
      if (dr_last) begin
        half_parity[block[3]] = ~half_parity[block[3]];
      end
      credits--;
      beat.data[64 * (word % 4) +: 64] = dr_data;
      beat.words = 2'(word % 4);
      if (word % 4 == 3 || word == words - 1) begin
        beat.last = word == words - 1;
        expected.push_back(beat);
        beat.data = '0;
      end
      tick();
    end
    dr_valid = 1'b0;
    dr_last = 1'b0;
  endtask

  // wait until every beat has left and every credit is home
  task automatic settle(string what);
    int waited = 0;

    while ((expected.size() != 0 || credits != DRAIN_WORDS) && waited < TIMEOUT_CYCLES / 4) begin
      tick();
      waited++;
    end
    check(expected.size() == 0, $sformatf("%s: %0d beats never left", what, expected.size()));
    check(credits == DRAIN_WORDS, $sformatf("%s: %0d of %0d credits home", what, credits, DRAIN_WORDS));
  endtask

  // reset for the given cycles, which drops every beat and restores the credits
  task automatic reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) tick();
    expected.delete();
    credits = DRAIN_WORDS;
    half_parity = 2'b00;
    rst_n = 1'b1;
    tick();
  endtask

  initial begin
    reset(2);

    // A compressed block leaves three beats, so the write and read slots end
    // on the second slot. A reset must bring both back to the first, and the
    // next block's beats must leave in order.
    for (int cycles = 1; cycles <= 3; cycles += 2) begin
      $display("drain: compressed block, reset of %0d cycles with both slots on the second, then two blocks", cycles);
      send_block(4'd1, 1'b0, 10 + cycles);
      settle("before the reset");
      reset(cycles);
      send_block(4'd2, 1'b0, 20 + cycles);
      send_block(4'd9, 1'b1, 30 + cycles);
      settle("after the reset");
    end

    // A reset while a beat is half written, with the head held back, drops
    // the beats and starts the next block in the first slot
    $display("drain: reset with a beat half written and a complete beat waiting");
    taking = 1'b0;
    send_block(4'd3, 1'b0, 40, 6);
    repeat (3) tick();
    reset(1);
    taking = 1'b1;
    send_block(4'd4, 1'b1, 50);
    settle("after the reset with beats waiting");

    $display("drain: %0d checks, %0d beats out, %0d faults", checks, beats_out, failures);
    if (failures == 0) begin
      $display("DRAIN PASS");
    end else begin
      $display("DRAIN FAIL");
    end
    $finish;
  end

  initial begin
    #(TIMEOUT_CYCLES * 20 * 2 * HALF_NS * 1ns);
    $display("drain: time-out");
    $display("DRAIN FAIL");
    $finish;
  end

endmodule
