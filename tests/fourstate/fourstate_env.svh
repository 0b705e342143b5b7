// Clocks, resets, the unknown-value check and a ring master, included inside each four-state bench

localparam int  RESET_CYCLES    = 8;
localparam real CLK_HALF_NS     = 0.470588;
localparam real RING_HALF_NS    = 2.5;
localparam real RING_OFFSET_NS  = 1.3;
localparam int  TIMEOUT_CYCLES  = 2000;
localparam int  REPORTS_SHOWN   = 20;
localparam real WATCHDOG_NS     = 20000.0;

// Clocks
logic clk = 1'b0;
logic ring_clk = 1'b0;

initial forever #(CLK_HALF_NS) clk = !clk;

initial begin
  #(RING_OFFSET_NS);
  forever #(RING_HALF_NS) ring_clk = !ring_clk;
end

// Resets and checking windows
logic rst_n = 1'b0;
logic ring_rst_n = 1'b0;
bit   core_watch = 0;
bit   ring_watch = 0;
int   core_cycle = 0;
int   ring_cycle = 0;

// Cycles since the end of each hold
always @(posedge clk) if (core_watch) core_cycle++;
always @(posedge ring_clk) if (ring_watch) ring_cycle++;

// Each reset is held for its minimum length in its own clock. The check of
// a domain's outputs starts on the first edge after its hold has ended.
task automatic reset_hold();
  fork
    begin
      repeat (RESET_CYCLES) @(posedge clk);
      rst_n <= 1'b1;
      core_watch <= 1;
    end
    begin
      repeat (RESET_CYCLES) @(posedge ring_clk);
      ring_rst_n <= 1'b1;
      ring_watch <= 1;
    end
  join
endtask

// Reporting
`ifdef FOURSTATE_NETLIST
localparam string RUN = {LEVEL, " netlist"};
`else
localparam string RUN = LEVEL;
`endif

int checks = 0;
int unknowns = 0;
int failures = 0;

initial $timeformat(-9, 3, " ns", 0);

function automatic void known(string name, bit unknown, bit ring_domain);
  checks++;
  if (unknown) begin
    unknowns++;
    if (unknowns <= REPORTS_SHOWN)
      $error("FOURSTATE FAIL: %s unknown at %0t, %s cycle %0d after the reset hold", name, $realtime,
             ring_domain ? "ring_clk" : "clk", ring_domain ? ring_cycle : core_cycle);
  end
endfunction

function automatic void fail(string text);
  failures++;
  $error("FOURSTATE FAIL: %s", text);
endfunction

task automatic wait_core(int cycles);
  repeat (cycles) @(posedge clk);
endtask

// Ring master: one frame out, the answer collected from ring_out
bit [7:0] ring_rx [$];

task automatic ring_send(bit [7:0] addr);
  bit [7:0] frame [8];
  frame = '{8'd0, 8'h00, addr, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0};
  ring_rx.delete();
  foreach (frame[i]) begin
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = frame[i];
  end
  @(negedge ring_clk);
  ring_in_valid = 1'b0;
  ring_in_data  = 8'd0;
endtask

always @(posedge ring_clk)
  if (ring_watch && ring_out_valid === 1'b1)
    ring_rx.push_back(ring_out_data);

// Read one register and check the answer's command, status and data
task automatic ring_read(bit [7:0] addr, bit [31:0] expected);
  int waited = 0;
  ring_send(addr);
  while (ring_rx.size() < 8 && waited < TIMEOUT_CYCLES) begin
    @(posedge ring_clk);
    waited++;
  end
  if (ring_rx.size() < 8) begin
    fail($sformatf("ring read of 0x%02h: %0d bytes came back", addr, ring_rx.size()));
    return;
  end
  if (!ring_rx[1][7] || ring_rx[3] != 8'd0 || {ring_rx[7], ring_rx[6], ring_rx[5], ring_rx[4]} != expected)
    fail($sformatf("ring read of 0x%02h: command %02h, status %0d, data %h, want %h", addr, ring_rx[1],
                   ring_rx[3], {ring_rx[7], ring_rx[6], ring_rx[5], ring_rx[4]}, expected));
  else
    $display("ring read of 0x%02h answered with %0d at ring_clk cycle %0d after the reset hold", addr, expected,
             ring_cycle);
endtask

// Last line of every run
task automatic finish_run();
  if (checks == 0)
    fail("no output was checked");
  if (unknowns == 0 && failures == 0)
    $display("FOURSTATE PASS: %s, %0d checks of control outputs after reset, none unknown", RUN, checks);
  else
    $display("FOURSTATE FAIL: %s, %0d of %0d checks unknown, %0d stimulus failures", RUN, unknowns, checks,
             failures);
  $finish;
endtask

initial begin
  #(WATCHDOG_NS);
  fail("watchdog: run still going");
  finish_run();
end
