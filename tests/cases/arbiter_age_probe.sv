// Arbiter age saturation probe

module arbiter_age_probe;
  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              exp_valid;
  logic [1:0]        exp_port;
  logic [3:0]        exp_slot;
  logic [8:0]        exp_len;
  logic [7:0]        exp_age;
  logic [255:0]      exp_data;
  logic [3:0]        exp_pending;
  logic [3:0][3:0]   head_slot;
  logic [3:0][8:0]   head_len;
  logic [3:0][7:0]   head_age;
  logic [3:0]        head_new;
  logic [3:0]        head_forwarded;
  logic [3:0]        exp_pop;
  logic [255:0]      fwd_data;

  latency_arbiter dut (
    .clk (clk), .rst (rst),
    .exp_valid (exp_valid), .exp_port (exp_port), .exp_slot (exp_slot), .exp_len (exp_len),
    .exp_age (exp_age), .exp_data (exp_data),
    .exp_pending (exp_pending), .head_slot (head_slot), .head_len (head_len), .head_age (head_age),
    .head_new (head_new), .head_forwarded (head_forwarded), .exp_pop (exp_pop),
    .fwd_data (fwd_data)
  );

  always #0.5 clk = ~clk;

  int failures;
  int checks;

  function automatic int saturate(int age);
    return age > 255 ? 255 : age;
  endfunction

  task automatic push(int port, int slot, int age);
    exp_valid = 1'b1;
    exp_port  = 2'(port);
    exp_slot  = 4'(slot);
    exp_len   = 9'(60 + slot);
    exp_age   = 8'(age);
    @(negedge clk);
    exp_valid = 1'b0;
  endtask

  task automatic pop(int port);
    exp_pop[port] = 1'b1;
    @(negedge clk);
    exp_pop[port] = 1'b0;
  endtask

  task automatic expect_head(string name, int port, int slot, int age);
    checks++;
    if (head_slot[port] !== 4'(slot) || head_age[port] !== 8'(age)) begin
      $display("probe: %s: port %0d head slot %0d age %0d, slot %0d age %0d expected", name, port, head_slot[port],
               head_age[port], slot, age);
      failures++;
    end
  endtask

  // Put a request at the head of a port, queue a second one behind it in the
  // given slot, and pop the head after a wait. The second request ages in
  // its slot, not at the head, and must read its own age capped at 255.
  task automatic run_case(int port, int slot, int wait_cycles);
    int head;
    int age;
    string name;
    head = (slot + 5) % 16;
    name = $sformatf("slot %0d behind slot %0d, wait %0d", slot, head, wait_cycles);

    push(port, head, 2);
    expect_head(name, port, head, 3);
    push(port, slot, 2);
    repeat (wait_cycles) @(negedge clk);
    age = 4 + wait_cycles;
    expect_head(name, port, head, saturate(age));

    pop(port);
    expect_head(name, port, slot, saturate(age));
    repeat (3) @(negedge clk);
    expect_head(name, port, slot, saturate(age + 3));

    pop(port);
    if (exp_pending[port] !== 1'b0) begin
      $display("probe: %s: port %0d still pending after both pops", name, port);
      failures++;
    end
  endtask

  int waits[3] = '{100, 300, 700};

  initial begin
    exp_valid = 1'b0;
    exp_port  = '0;
    exp_slot  = '0;
    exp_len   = '0;
    exp_age   = '0;
    exp_data  = '0;
    exp_pop   = '0;
    failures  = 0;
    checks    = 0;

    // reset the queues
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // wait in every slot behind a head, short of 255, past it and past 511
    for (int slot = 0; slot < 16; slot++) begin
      foreach (waits[i])
        run_case(slot % 4, slot, waits[i]);
      $display("probe: slot %0d on port %0d, waits 100, 300 and 700 cycles, %0d failures so far", slot, slot % 4,
               failures);
    end

    if (failures != 0) begin
      $display("probe: FAIL, %0d of %0d checks", failures, checks);
      $fatal(1);
    end
    $display("probe: PASS, %0d checks", checks);
    $finish;
  end
endmodule
