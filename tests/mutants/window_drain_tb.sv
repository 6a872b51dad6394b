`timescale 1ns / 1ps

module window_drain_tb;

  localparam int DRAIN = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic adc_gap = 1'b1;
  logic window_open;
  logic front_enable;
  logic front_enable_next;
  logic track_end;

  always #5.9735 clk = ~clk;

  rdc_window u_window (
    .clk               (clk),
    .rst_n             (rst_n),
    .adc_gap           (adc_gap),
    .window_open       (window_open),
    .front_enable      (front_enable),
    .front_enable_next (front_enable_next),
    .track_end         (track_end)
  );

  // REFERENCE STATE
  logic expect_open = 1'b0;
  logic opened = 1'b0;              // the window has been open since reset
  logic ended = 1'b0;               // track_end in the cycle before
  int   since_open = 0;             // cycles since the window was last open
  int   cycle = 0;
  int   errors = 0;
  int   track_ends = 0;
  int   expect_track_ends = 0;
  string phase = "reset";
  string first_error = "";

  // front_enable is high in the window and for the 256 cycles after it, and
  // track_end marks the last of those unless the window has reopened in it.
  // front_enable is low in the cycle after a track end, even if the window has
  // opened in it.
  function automatic logic expected_enable(logic open, logic was_open, int since, logic ended);
    return (open || (was_open && since <= DRAIN)) && !ended;
  endfunction

  task automatic mismatch(string name, logic seen, logic expected);
    string text;
    text = $sformatf("cycle %0d (%s): %s is %0d, expected %0d", cycle, phase, name, seen, expected);
    errors++;
    if (first_error == "")
      first_error = text;
    if (errors <= 10)
      $display("%s", text);
  endtask

  // CYCLE CHECK
  // adc_gap changes at the falling edge, and the outputs are compared shortly
  // after it. The reference then takes the state that the rising edge loads.
  task automatic step(logic gap);
    logic expect_enable;
    logic expect_end;
    logic next_open;
    logic next_opened;
    int   next_since;

    @(negedge clk);
    adc_gap = gap;
    #1;
    next_open = !gap;
    next_opened = opened || expect_open;
    next_since = expect_open ? 1 : (since_open <= DRAIN) ? since_open + 1 : since_open;
    expect_enable = expected_enable(expect_open, opened, since_open, ended);
    expect_end = !expect_open && opened && since_open == DRAIN && !ended;

    if (window_open !== expect_open)
      mismatch("window_open", window_open, expect_open);
    if (front_enable !== expect_enable)
      mismatch("front_enable", front_enable, expect_enable);
    if (front_enable_next !== expected_enable(next_open, next_opened, next_since, expect_end))
      mismatch("front_enable_next", front_enable_next, expected_enable(next_open, next_opened, next_since, expect_end));
    if (track_end !== expect_end)
      mismatch("track_end", track_end, expect_end);
    track_ends += (track_end === 1'b1);
    expect_track_ends += expect_end;

    @(posedge clk);
    cycle++;
    expect_open = next_open;
    opened = next_opened;
    since_open = next_since;
    ended = expect_end;
  endtask

  task automatic run(string name, logic gap, int cycles);
    phase = name;
    for (int i = 0; i < cycles; i++)
      step(gap);
  endtask

  // STIMULUS
  initial begin
    int length;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    run("gap after reset", 1'b1, 40);
    run("first window", 1'b0, 600);
    // Gaps of 255 and 256 cycles lie on either side of a track end
    run("gap of 255", 1'b1, 255);
    run("window after 255", 1'b0, 400);
    run("gap of 256", 1'b1, 256);
    run("window after 256", 1'b0, 400);
    // The window reopens for one sample on the last drain cycle
    run("gap of 255 before one sample", 1'b1, 255);
    run("one open sample", 1'b0, 1);
    run("gap after one sample", 1'b1, 600);
    run("window before a gap of 256", 1'b0, 300);
    // The window reopens for one sample in the cycle after a track end
    run("gap of 256 before one sample", 1'b1, 256);
    run("one open sample after 256", 1'b0, 1);
    run("gap after the sample after 256", 1'b1, 600);
    run("window after long gap", 1'b0, 300);
    run("gap of 1", 1'b1, 1);
    run("window after 1", 1'b0, 300);
    run("gap of 254 before two samples", 1'b1, 254);
    run("two open samples", 1'b0, 2);
    run("gap after two samples", 1'b1, 300);

    // Random gaps near the drain length and short windows
    for (int i = 0; i < 60; i++) begin
      length = $urandom_range(DRAIN + 3, DRAIN - 3);
      if ($urandom_range(3, 0) == 0)
        length = $urandom_range(DRAIN * 2, 1);
      run("random gap", 1'b1, length);
      length = $urandom_range(3, 1);
      if ($urandom_range(2, 0) == 0)
        length = $urandom_range(400, 4);
      run("random window", 1'b0, length);
    end
    run("final gap", 1'b1, 400);

    // VERDICT
    $display("%0d cycles, %0d track ends, %0d expected", cycle, track_ends, expect_track_ends);
    if (errors == 0 && expect_track_ends > 0)
      $display("PASS window_drain_tb");
    else
      $display("FAIL window_drain_tb: %0d mismatches, first at %s", errors, first_error);
    $finish;
  end

endmodule
