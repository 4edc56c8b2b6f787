// Decoder completion timing probe

module decoder_probe;
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         rx_valid;
  logic         rx_ready;
  logic [255:0] rx_data;
  logic         rx_last;
  logic [30:0]  rx_user;
  logic         alloc_req;
  logic         wr_valid;
  logic [3:0]   wr_slot;
  logic [2:0]   wr_beat;
  logic [255:0] wr_data;
  logic         wr_last;
  logic         abort_slot_valid;
  logic [3:0]   abort_slot;
  logic         exp_valid;
  logic [1:0]   exp_port;
  logic [3:0]   exp_slot;
  logic [8:0]   exp_len;
  logic [7:0]   exp_age;
  logic [255:0] exp_data;
  logic         bell_valid;
  logic [7:0]   bell_queue;
  logic [15:0]  bell_producer;
  logic         cpl_valid;
  logic         cpl_ready;
  logic         cpl_first;
  logic         cpl_last;
  logic [7:0]   cpl_tag;
  logic [255:0] cpl_data;
  logic         drop_no_slot_inc;
  logic         drop_too_long_inc;
  logic         drop_bad_length_inc;

  doorbell_decode dut (
    .clk (clk), .rst (rst),
    .rx_valid (rx_valid), .rx_ready (rx_ready), .rx_data (rx_data), .rx_last (rx_last), .rx_user (rx_user),
    .host_reset_core (1'b0),
    .alloc_req (alloc_req), .alloc_grant (1'b1), .alloc_slot (4'd3),
    .wr_valid (wr_valid), .wr_ready (1'b1), .wr_slot (wr_slot), .wr_beat (wr_beat), .wr_data (wr_data),
    .wr_last (wr_last), .abort_slot_valid (abort_slot_valid), .abort_slot (abort_slot),
    .exp_valid (exp_valid), .exp_port (exp_port), .exp_slot (exp_slot), .exp_len (exp_len), .exp_age (exp_age),
    .exp_data (exp_data),
    .bell_valid (bell_valid), .bell_ready (1'b1), .bell_queue (bell_queue), .bell_producer (bell_producer),
    .cpl_valid (cpl_valid), .cpl_ready (cpl_ready), .cpl_first (cpl_first), .cpl_last (cpl_last),
    .cpl_tag (cpl_tag), .cpl_data (cpl_data),
    .drop_no_slot_inc (drop_no_slot_inc), .drop_too_long_inc (drop_too_long_inc),
    .drop_bad_length_inc (drop_bad_length_inc)
  );

  always #0.5 clk = ~clk;

  // entries waiting in the host crossing: data word, last, user
  typedef struct { logic [255:0] data; logic last; logic [30:0] user; } entry_t;
  entry_t backlog[$];
  int cycle;
  int take_cycles[$];
  int pop_cycles[$];
  int inline_take;
  int inline_write;
  logic busy_fetch;
  logic owed_fetch;
  logic gap_q;
  int failures;
  int expected_tag;
  int expected_beat;
  int completion_count;
  bit one_beat_case;

  assign rx_valid = backlog.size() != 0;
  assign rx_data  = rx_valid ? backlog[0].data : '0;
  assign rx_last  = rx_valid ? backlog[0].last : 1'b0;
  assign rx_user  = rx_valid ? backlog[0].user : '0;
  // An owed completion's fetch refuses a first beat in the cycle after it took a last beat.
  assign cpl_ready = !busy_fetch && !(owed_fetch && gap_q && cpl_first);

  always @(posedge clk) begin
    gap_q <= cpl_valid && cpl_ready && cpl_last;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rx_valid && rx_ready) begin
      if (rx_user[1:0] == 2'd1 && inline_take < 0)
        inline_take = cycle;
      else if (inline_take < 0)
        take_cycles.push_back(cycle);
      backlog.pop_front();
    end
    if (cpl_valid && cpl_ready) begin
      pop_cycles.push_back(cycle);
      check_beat();
    end
    if (wr_valid && inline_write < 0)
      inline_write = cycle;
  end

  function automatic entry_t completion_beat(int tag, bit first, bit last);
    entry_t e;
    e.data = {8{32'(tag)}};
    e.last = last;
    e.user = '0;
    if (first) begin
      e.user[1:0]   = 2'd3;
      e.user[17:10] = 8'(tag);
    end
    return e;
  endfunction

  function automatic entry_t inline_beat();
    entry_t e;
    e.data = '1;
    e.last = 1'b0;
    e.user = '0;
    e.user[1:0]   = 2'd1;
    e.user[29:18] = 12'd64;
    return e;
  endfunction

  // check each beat that leaves against the order it was sent in
  function automatic void check_beat();
    bit first_due;
    bit last_due;
    first_due = one_beat_case || expected_beat == 0;
    last_due  = one_beat_case || expected_beat == completion_count - 1;
    if (cpl_first !== first_due || cpl_last !== last_due || cpl_data !== {8{32'(expected_tag)}}
        || (first_due && cpl_tag !== 8'(expected_tag))) begin
      $display("probe: beat %0d leaves with first %b last %b tag %0d, %0d expected", expected_beat, cpl_first,
               cpl_last, cpl_tag, expected_tag);
      failures++;
    end
    expected_beat++;
    if (one_beat_case)
      expected_tag++;
    else
      expected_tag = expected_beat;
  endfunction

  // run one case and print the cycles, relative to the first completion's take
  task automatic run_case(string name, int count, bit one_beat, int stall_at, int stall_cycles,
                          int inline_due = -1);
    int first;
    int expected_pop;
    one_beat_case = one_beat;
    completion_count = count;
    expected_tag = 0;
    expected_beat = 0;
    take_cycles.delete();
    pop_cycles.delete();
    inline_take = -1;
    inline_write = -1;
    @(negedge clk);
    for (int k = 0; k < count; k++) begin
      if (one_beat)
        backlog.push_back(completion_beat(k, 1'b1, 1'b1));
      else
        backlog.push_back(completion_beat(k, k == 0, k == count - 1));
    end
    backlog.push_back(inline_beat());
    backlog.push_back(inline_beat());
    backlog[$].last = 1'b1;
    backlog[$].user = '0;
    for (int c = 0; c < 80; c++) begin
      @(negedge clk);
      busy_fetch = take_cycles.size() > 0 && cycle - take_cycles[0] >= stall_at
                   && cycle - take_cycles[0] < stall_at + stall_cycles;
    end
    busy_fetch = 1'b0;
    first = take_cycles[0];
    $write("probe: %s N=%0d takes", name, count);
    foreach (take_cycles[i]) $write(" %0d", take_cycles[i] - first);
    $write(" pops");
    foreach (pop_cycles[i]) $write(" %0d", pop_cycles[i] - first);
    $display(" inline %0d written %0d", inline_take - first, inline_write - first);
    if (inline_write - inline_take != 2) begin
      $display("probe: %s N=%0d inline beat written %0d cycles after its take, 2 expected", name, count,
               inline_write - inline_take);
      failures++;
    end
    if (pop_cycles.size() != count) begin
      $display("probe: %s N=%0d %0d beats left the decoder", name, count, pop_cycles.size());
      failures++;
    end
    if (inline_due >= 0 && inline_take - first != inline_due) begin
      $display("probe: %s N=%0d inline doorbell taken at %0d, %0d expected", name, count, inline_take - first,
               inline_due);
      failures++;
    end
    if (stall_cycles == 0 && !owed_fetch) begin
      for (int i = 0; i < count; i++) begin
        expected_pop = i + 2;
        if (pop_cycles.size() != count || pop_cycles[i] - first != expected_pop) begin
          $display("probe: %s N=%0d beat %0d leaves at %0d, one a cycle gives %0d", name, count, i,
                   i < pop_cycles.size() ? pop_cycles[i] - first : -1, expected_pop);
          failures++;
          break;
        end
      end
      if (inline_take - first != count) begin
        $display("probe: %s N=%0d inline doorbell taken at %0d, one a cycle gives %0d", name, count,
                 inline_take - first, count);
        failures++;
      end
    end
  endtask

  int sizes[3] = '{1, 2, 16};

  initial begin
    busy_fetch = 1'b0;
    owed_fetch = 1'b0;
    failures = 0;
    cycle = 0;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (4) @(posedge clk);
    for (int i = 0; i < 3; i++) begin
      run_case("one-beat burst", sizes[i], 1'b1, 0, 0);
      run_case("one completion", sizes[i], 1'b0, 0, 0);
    end
    run_case("one-beat burst, fetch stalled 1", 8, 1'b1, 3, 1);
    run_case("one-beat burst, fetch stalled 20", 8, 1'b1, 3, 20);
    run_case("two one-beat, fetch stalled 20", 2, 1'b1, 1, 20);
    run_case("three one-beat, fetch stalled 20", 3, 1'b1, 1, 20);
    owed_fetch = 1'b1;
    run_case("owed one-beat burst", 16, 1'b1, 0, 0, 29);
    run_case("owed completion", 16, 1'b0, 0, 0, 16);
    owed_fetch = 1'b0;
    if (failures != 0) begin
      $display("probe: FAIL, %0d cases", failures);
      $fatal(1);
    end
    $display("probe: PASS");
    $finish;
  end
endmodule
