// ============================================================================
// apb_regs_tb.sv : unit testbench of the register block and its crossings
// ============================================================================

`timescale 1ns/1ps

module apb_regs_tb;

  localparam N = 4;

  localparam [11:0] A_ID           = 12'h000;
  localparam [11:0] A_CONFIG       = 12'h004;
  localparam [11:0] A_CMD          = 12'h010;
  localparam [11:0] A_STATUS       = 12'h014;
  localparam [11:0] A_SNAP         = 12'h018;
  localparam [11:0] A_CNT_DECODE   = 12'h020;
  localparam [11:0] A_CNT_FRAMING  = 12'h024;
  localparam [11:0] A_CNT_OVERFLOW = 12'h028;
  localparam [11:0] A_CNT_FLUSH    = 12'h02C;
  localparam [11:0] A_CNT_PACKETS  = 12'h030;
  localparam [11:0] A_IRQ_STATUS   = 12'h040;
  localparam [11:0] A_IRQ_ENABLE   = 12'h044;

  // --------------------------------------------------------------------------
  // Clocks and raw resets
  // --------------------------------------------------------------------------

  reg clk = 1'b0;
  reg pclk = 1'b0;
  always #0.5555 clk = ~clk;

  // random phase, and a period slightly off 5 ns so that the two clocks drift
  initial begin
    #($urandom_range(0, 4999) / 1000.0);
    forever #2.5013 pclk = ~pclk;
  end

  // both resets fall at 0.1 ns, so that the synchronizers see an edge
  reg rst_n = 1'b1;
  reg presetn = 1'b1;
  reg scan_mode = 1'b0;

  // --------------------------------------------------------------------------
  // Reset trees as in the top level
  // --------------------------------------------------------------------------

  wire core_sync_rst_n;
  wire apb_sync_rst_n;
  wire core_pclk_sync_rst_n;
  reg  core_common_n = 1'b0;
  reg  core_unit_n = 1'b0;
  reg  apb_common_n = 1'b0;
  reg  apb_unit_n = 1'b0;
  reg  core_pclk_unit_n = 1'b0;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_sync_rst_n)
  );

  reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .sync_rst_n (apb_sync_rst_n)
  );

  reset_sync u_core_reset_pclk (
    .clk        (pclk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_pclk_sync_rst_n)
  );

  always @(posedge clk) begin
    core_common_n <= core_sync_rst_n;
    core_unit_n   <= core_common_n;
  end

  always @(posedge pclk) begin
    apb_common_n       <= apb_sync_rst_n;
    apb_unit_n         <= apb_common_n;
    core_pclk_unit_n   <= core_pclk_sync_rst_n;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  reg          psel = 1'b0;
  reg          penable = 1'b0;
  reg          pwrite = 1'b0;
  reg  [11:0]  paddr = 12'd0;
  reg  [31:0]  pwdata = 32'd0;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;
  wire         cmd_valid;
  wire [1:0]   cmd_op;
  wire [3:0]   cmd_ctx;
  reg  [N-1:0] ev_decode = '0;
  reg          ev_framing = 1'b0;
  reg          ev_overflow = 1'b0;
  reg          ev_flush = 1'b0;
  reg          ev_packet = 1'b0;

  apb_regs #(
    .NUM_ENGINES (N),
    .CTX_CREDITS (3)
  ) dut (
    .pclk            (pclk),
    .presetn         (apb_unit_n),
    .pclk_core_rst_n (core_pclk_unit_n),
    .apb_psel        (psel),
    .apb_penable     (penable),
    .apb_pwrite      (pwrite),
    .apb_paddr       (paddr),
    .apb_pwdata      (pwdata),
    .apb_prdata      (prdata),
    .apb_pready      (pready),
    .apb_pslverr     (pslverr),
    .apb_irq         (irq),
    .clk             (clk),
    .rst_n           (core_unit_n),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_ctx         (cmd_ctx),
    .ev_decode       (ev_decode),
    .ev_framing      (ev_framing),
    .ev_overflow     (ev_overflow),
    .ev_flush        (ev_flush),
    .ev_packet       (ev_packet)
  );

  // --------------------------------------------------------------------------
  // Checks common to every test
  // --------------------------------------------------------------------------

  integer errors = 0;
  string  phase = "start";

  task automatic fail(input string what);
    $display("BENCH FAIL at %0t ns (%0s): %0s", $time, phase, what);
    errors = errors + 1;
  endtask

  // commands seen by the core
  integer      commands = 0;
  reg   [5:0]  last_command = 6'd0;
  reg   [5:0]  command_log[$];

  always @(posedge clk) begin
    if (core_unit_n && cmd_valid === 1'b1) begin
      commands = commands + 1;
      last_command = {cmd_op, cmd_ctx};
      command_log.push_back({cmd_op, cmd_ctx});
      if (cmd_op != 2'd1 && cmd_op != 2'd2) begin
        fail($sformatf("command with op %0d", cmd_op));
      end
    end
  end

  // apb_pready is low while presetn has been low for two edges
  reg [1:0] presetn_history = 2'b11;

  always @(posedge pclk) begin
    presetn_history <= {presetn_history[0], presetn};
    if (presetn_history == 2'b00 && presetn == 1'b0 && pready !== 1'b0) begin
      fail("apb_pready high in the APB reset");
    end
  end

  // --------------------------------------------------------------------------
  // Event model
  // --------------------------------------------------------------------------

  reg          events_on = 1'b0;
  integer      event_percent = 20;
  reg   [31:0] model_decode = 0;
  reg   [31:0] model_framing = 0;
  reg   [31:0] model_overflow = 0;
  reg   [31:0] model_flush = 0;
  reg   [31:0] model_packets = 0;

  always @(negedge clk) begin
    if (events_on) begin
      ev_decode   <= {$urandom_range(0, 99) < event_percent, $urandom_range(0, 99) < event_percent,
                      $urandom_range(0, 99) < event_percent, $urandom_range(0, 99) < event_percent};
      ev_framing  <= $urandom_range(0, 99) < event_percent;
      ev_overflow <= $urandom_range(0, 99) < event_percent;
      ev_flush    <= $urandom_range(0, 99) < event_percent;
      ev_packet   <= $urandom_range(0, 99) < event_percent;
    end else begin
      ev_decode   <= '0;
      ev_framing  <= 1'b0;
      ev_overflow <= 1'b0;
      ev_flush    <= 1'b0;
      ev_packet   <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!core_unit_n) begin
      model_decode   = 0;
      model_framing  = 0;
      model_overflow = 0;
      model_flush    = 0;
      model_packets  = 0;
    end else begin
      model_decode   = model_decode + $countones(ev_decode);
      model_framing  = model_framing + ev_framing;
      model_overflow = model_overflow + ev_overflow;
      model_flush    = model_flush + ev_flush;
      model_packets  = model_packets + ev_packet;
    end
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  reg [31:0] read_data;
  reg        read_error;
  integer    wait_states;

  // One transfer. With aligned set, the setup phase starts at the next pclk
  // edge; otherwise it starts at once, which may be mid-cycle.
  task automatic apb(input bit write, input [11:0] addr, input [31:0] data, input bit aligned);
    if (aligned) begin
      @(posedge pclk);
      #0.1;
    end
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = data;
    @(posedge pclk);
    #0.1;
    penable = 1'b1;
    wait_states = 0;
    @(posedge pclk);
    while (pready !== 1'b1) begin
      wait_states = wait_states + 1;
      if (wait_states > 100) begin
        fail("transfer never completes");
        break;
      end
      @(posedge pclk);
    end
    read_data  = prdata;
    read_error = pslverr;
    #0.1;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic write_reg(input [11:0] addr, input [31:0] data);
    apb(1'b1, addr, data, 1'b1);
  endtask

  task automatic read_reg(input [11:0] addr);
    apb(1'b0, addr, 32'd0, 1'b1);
  endtask

  task automatic expect_read(input [11:0] addr, input [31:0] want, input bit want_error);
    read_reg(addr);
    if (read_error !== want_error || read_data !== want) begin
      fail($sformatf("read %03h: %08h err %0b, expected %08h err %0b", addr, read_data,
                     read_error, want, want_error));
    end
  endtask

  task automatic expect_write(input [11:0] addr, input [31:0] data, input bit want_error);
    write_reg(addr, data);
    if (read_error !== want_error) begin
      fail($sformatf("write %03h: err %0b, expected %0b", addr, read_error, want_error));
    end
  endtask

  task automatic wait_status_clear(input [31:0] mask);
    integer polls;
    polls = 0;
    read_reg(A_STATUS);
    while ((read_data & mask) != 0) begin
      polls = polls + 1;
      if (polls > 100) begin
        fail($sformatf("STATUS stuck at %08h", read_data));
        break;
      end
      read_reg(A_STATUS);
    end
  endtask

  task automatic snapshot;
    expect_write(A_SNAP, 32'd1, 1'b0);
    wait_status_clear(32'h2);
  endtask

  task automatic check_counters;
    expect_read(A_CNT_DECODE, model_decode, 1'b0);
    expect_read(A_CNT_FRAMING, model_framing, 1'b0);
    expect_read(A_CNT_OVERFLOW, model_overflow, 1'b0);
    expect_read(A_CNT_FLUSH, model_flush, 1'b0);
    expect_read(A_CNT_PACKETS, model_packets, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // minimum lengths: 16 clk and 4 pclk cycles for rst_n, 4 of each for presetn
  localparam real CORE_RESET_NS = 20.1;
  localparam real APB_RESET_NS  = 20.1;

  // Kinds 3 and 4 are far shorter than the minimum. The handshakes must
  // still run no command twice or unasked, and must not hang.
  localparam real SHORT_RESET_NS = 3.0;

  task automatic pulse_reset(input integer kind);
    if (kind == 0 || kind == 2 || kind == 3) begin
      rst_n = 1'b0;
    end
    if (kind == 1 || kind == 2 || kind == 4) begin
      presetn = 1'b0;
    end
    if (kind >= 3) begin
      #(SHORT_RESET_NS);
    end else begin
      #(CORE_RESET_NS);
    end
    rst_n   = 1'b1;
    presetn = 1'b1;

    // A short reset has not yet reached the APB registers when it ends.
    if (kind >= 3) begin
      repeat (3) @(posedge pclk);
    end
  endtask

  task automatic wait_core_up;
    integer polls;
    polls = 0;
    read_reg(A_STATUS);
    while (read_data[2] !== 1'b0) begin
      polls = polls + 1;
      if (polls > 20) begin
        fail("STATUS.CORE_RESET stuck");
        break;
      end
      read_reg(A_STATUS);
    end
  endtask

  function automatic string kind_name(input integer kind);
    case (kind)
      0:       kind_name = "core reset";
      1:       kind_name = "APB reset";
      2:       kind_name = "both resets";
      3:       kind_name = "short core reset";
      default: kind_name = "short APB reset";
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic test_map;
    phase = "register map";
    expect_read(A_ID, 32'h4C5A_4401, 1'b0);
    expect_read(A_ID | 12'h003, 32'h4C5A_4401, 1'b0);
    expect_read(A_CONFIG, 32'h0000_1034, 1'b0);
    expect_read(A_STATUS, 32'd0, 1'b0);
    expect_read(A_CMD, 32'd0, 1'b0);
    expect_read(A_SNAP, 32'd0, 1'b0);
    expect_read(A_IRQ_STATUS, 32'd0, 1'b0);
    expect_read(A_IRQ_ENABLE, 32'd0, 1'b0);
    expect_read(12'h008, 32'd0, 1'b1);
    expect_read(12'h01C, 32'd0, 1'b1);
    expect_read(12'h034, 32'd0, 1'b1);
    expect_read(12'h048, 32'd0, 1'b1);
    expect_read(12'hFFC, 32'd0, 1'b1);
    expect_write(12'h100, 32'hFFFF_FFFF, 1'b1);

    // read-only registers ignore writes
    expect_write(A_ID, 32'd0, 1'b0);
    expect_write(A_CONFIG, 32'd0, 1'b0);
    expect_write(A_STATUS, 32'hFFFF_FFFF, 1'b0);
    expect_write(A_CNT_DECODE, 32'hFFFF_FFFF, 1'b0);
    expect_read(A_ID, 32'h4C5A_4401, 1'b0);
    expect_read(A_STATUS, 32'd0, 1'b0);
    expect_read(A_CNT_DECODE, 32'd0, 1'b0);

    // enables, reserved bits
    expect_write(A_IRQ_ENABLE, 32'hFFFF_FFF5, 1'b0);
    expect_read(A_IRQ_ENABLE, 32'h0000_0005, 1'b0);
    expect_write(A_IRQ_ENABLE, 32'h0000_000A, 1'b0);
    expect_read(A_IRQ_ENABLE, 32'h0000_000A, 1'b0);
    expect_write(A_IRQ_ENABLE, 32'h0, 1'b0);
    if (commands != 0) begin
      fail("command without a CMD write");
    end
  endtask

  task automatic test_commands;
    integer start;
    phase = "commands";
    start = commands;

    // OP 0 and 3 are ignored
    expect_write(A_CMD, 32'h0000_0005, 1'b0);
    expect_write(A_CMD, 32'h0000_0305, 1'b0);
    expect_read(A_STATUS, 32'd0, 1'b0);
    expect_read(A_CMD, 32'd0, 1'b0);

    // flush of context 9, busy refusal, completion
    expect_write(A_CMD, 32'hFFFF_FD39, 1'b0);
    expect_write(A_CMD, 32'h0000_0204, 1'b1);
    read_reg(A_STATUS);
    if (read_data[0] !== 1'b1) begin
      fail("CMD_BUSY not set");
    end
    wait_status_clear(32'h1);
    expect_read(A_CMD, 32'h0000_0109, 1'b0);
    if (commands != start + 1 || last_command != {2'd1, 4'd9}) begin
      fail($sformatf("%0d commands, last %h", commands - start, last_command));
    end
    expect_read(A_IRQ_STATUS, 32'h8, 1'b0);
    if (irq !== 1'b0) begin
      fail("apb_irq without enable");
    end
    // apb_irq follows IRQ_STATUS and IRQ_ENABLE at the same edge
    expect_write(A_IRQ_ENABLE, 32'h8, 1'b0);
    if (irq !== 1'b1) begin
      fail("apb_irq not raised");
    end
    expect_write(A_IRQ_STATUS, 32'h8, 1'b0);
    if (irq !== 1'b0) begin
      fail("apb_irq not cleared");
    end
    expect_read(A_IRQ_STATUS, 32'h0, 1'b0);

    // context reset of context 2, back to back with its completion
    expect_write(A_CMD, 32'h0000_0202, 1'b0);
    wait_status_clear(32'h1);
    expect_write(A_CMD, 32'h0000_010F, 1'b0);
    wait_status_clear(32'h1);
    if (commands != start + 3 || last_command != {2'd1, 4'd15}) begin
      fail($sformatf("%0d commands, last %h", commands - start, last_command));
    end
    expect_write(A_IRQ_STATUS, 32'hF, 1'b0);
    expect_write(A_IRQ_ENABLE, 32'h0, 1'b0);
  endtask

  task automatic test_counters;
    phase = "counters";

    // quiet counters, then a random burst with several decode events per cycle
    snapshot();
    check_counters();
    events_on = 1'b1;
    event_percent = 60;
    repeat (700) @(posedge clk);
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    snapshot();
    check_counters();
    if (model_decode < 1000) begin
      fail("too few decode events");
    end

    // a snapshot under traffic lies between the counts before and after it
    begin
      reg [31:0] count_before;
      reg [31:0] count_after;
      events_on = 1'b1;
      repeat (50) @(posedge clk);
      count_before = model_packets;
      snapshot();
      count_after = model_packets;
      read_reg(A_CNT_PACKETS);
      if (read_data < count_before || read_data > count_after) begin
        fail($sformatf("snapshot %0d outside %0d to %0d", read_data, count_before, count_after));
      end
      events_on = 1'b0;
      repeat (4) @(posedge clk);
    end

    // SNAP while busy is refused, and bit 0 clear does nothing
    expect_write(A_SNAP, 32'd1, 1'b0);
    expect_write(A_SNAP, 32'd1, 1'b1);
    wait_status_clear(32'h2);
    expect_write(A_SNAP, 32'hFFFF_FFFE, 1'b0);
    expect_read(A_STATUS, 32'd0, 1'b0);

    // wrap: every counter is preset near the top
    @(negedge clk);
    #0.1;
    dut.u_core.count_decode   = 32'hFFFF_FFFE;
    dut.u_core.count_framing  = 32'hFFFF_FFFF;
    dut.u_core.count_overflow = 32'hFFFF_FFFF;
    dut.u_core.count_flush    = 32'hFFFF_FFFF;
    dut.u_core.count_packets  = 32'hFFFF_FFFF;
    ev_decode = 4'hF;
    ev_framing = 1'b1;
    ev_overflow = 1'b1;
    ev_flush = 1'b1;
    ev_packet = 1'b1;
    @(negedge clk);
    #0.1;
    ev_decode = 4'h0;
    ev_framing = 1'b0;
    ev_overflow = 1'b0;
    ev_flush = 1'b0;
    ev_packet = 1'b0;
    repeat (4) @(posedge clk);
    snapshot();
    expect_read(A_CNT_DECODE, 32'd2, 1'b0);
    expect_read(A_CNT_FRAMING, 32'd0, 1'b0);
    expect_read(A_CNT_OVERFLOW, 32'd0, 1'b0);
    expect_read(A_CNT_FLUSH, 32'd0, 1'b0);
    expect_read(A_CNT_PACKETS, 32'd0, 1'b0);
    model_decode   = 2;
    model_framing  = 0;
    model_overflow = 0;
    model_flush    = 0;
    model_packets  = 0;
  endtask

  // A FRAMING event reaches IRQ_STATUS one edge after the APB side takes
  // the core's request, and it is taken once per handshake.
  reg framing_delivery = 1'b0;

  always @(posedge pclk) begin
    framing_delivery <= dut.irq_req_sync & ~dut.irq_ack & ~dut.irq_received_valid & dut.irq_bits[1]
                        & apb_unit_n;
  end

  task automatic test_interrupts;
    integer k;
    integer meetings;
    phase = "interrupts";
    repeat (12) @(posedge pclk);
    expect_write(A_IRQ_STATUS, 32'hF, 1'b0);
    expect_read(A_IRQ_STATUS, 32'h0, 1'b0);

    // each event kind reaches its bit
    expect_write(A_IRQ_ENABLE, 32'h7, 1'b0);
    @(negedge clk);
    #0.1;
    ev_decode = 4'b0100;
    @(negedge clk);
    #0.1;
    ev_decode = 4'b0000;
    ev_overflow = 1'b1;
    @(negedge clk);
    #0.1;
    ev_overflow = 1'b0;
    repeat (12) @(posedge pclk);
    expect_read(A_IRQ_STATUS, 32'h5, 1'b0);
    if (irq !== 1'b1) begin
      fail("apb_irq low with DECODE enabled");
    end
    expect_write(A_IRQ_STATUS, 32'h1, 1'b0);
    expect_read(A_IRQ_STATUS, 32'h4, 1'b0);
    expect_write(A_IRQ_STATUS, 32'h4, 1'b0);
    expect_read(A_IRQ_STATUS, 32'h0, 1'b0);
    @(posedge pclk);
    #0.1;
    if (irq !== 1'b0) begin
      fail("apb_irq high with IRQ_STATUS clear");
    end

    // W1C swept across the arrival of a FRAMING event: set wins
    meetings = 0;
    for (k = 0; k < 24; k = k + 1) begin
      reg set_at_clear;
      reg set_after;
      @(negedge clk);
      #0.1;
      ev_framing = 1'b1;
      @(negedge clk);
      #0.1;
      ev_framing = 1'b0;
      repeat (k) @(posedge clk);
      // The clear completes at the pclk edge that ends this access.
      fork
        write_reg(A_IRQ_STATUS, 32'h2);
        begin
          @(posedge pclk);
          @(posedge pclk);
          while (!(psel && penable && pready)) @(posedge pclk);
          set_at_clear = framing_delivery;
          set_after = 1'b0;
          repeat (12) begin
            @(posedge pclk);
            set_after = set_after | framing_delivery;
          end
        end
      join
      read_reg(A_IRQ_STATUS);
      if (read_data[1] !== (set_at_clear | set_after)) begin
        fail($sformatf("offset %0d: FRAMING %0b after a clear, set at clear %0b, later %0b",
                       k, read_data[1], set_at_clear, set_after));
      end
      if (set_at_clear) begin
        meetings = meetings + 1;
      end
      expect_write(A_IRQ_STATUS, 32'h2, 1'b0);
      expect_read(A_IRQ_STATUS, 32'h0, 1'b0);
    end
    if (meetings == 0) begin
      fail("no clear met a set");
    end
    expect_write(A_IRQ_ENABLE, 32'h0, 1'b0);
  endtask

  // Reset in every clk cycle of a command handshake, then a new command
  // from the first cycle after the release. The core must see the new
  // command once, after the old one at most once, and nothing else.
  task automatic write_until_taken(input [11:0] addr, input [31:0] data);
    integer tries;
    tries = 0;
    write_reg(addr, data);
    while (read_error === 1'b1) begin
      tries = tries + 1;
      if (tries > 40) begin
        fail($sformatf("write %03h refused for too long", addr));
        break;
      end
      write_reg(addr, data);
    end
  endtask

  task automatic test_command_resets(input integer kind);
    integer offset;
    integer start;
    reg [5:0] first;
    reg [5:0] second;
    phase = {"command with ", kind_name(kind)};
    for (offset = 0; offset < 40; offset = offset + 1) begin
      first  = {2'd2, offset[3:0]};
      second = {2'd1, ~offset[3:0]};
      start  = commands;
      write_reg(A_CMD, {22'd0, first[5:4], 4'd0, first[3:0]});
      #(offset * 1.111);
      pulse_reset(kind);
      write_until_taken(A_CMD, {22'd0, second[5:4], 4'd0, second[3:0]});
      wait_status_clear(32'h1);
      repeat (8) @(posedge clk);
      if (commands - start == 1) begin
        if (command_log[start] != second) begin
          fail($sformatf("offset %0d: ran %h only", offset, command_log[start]));
        end
      end else if (commands - start == 2) begin
        if (command_log[start] != first || command_log[start + 1] != second) begin
          fail($sformatf("offset %0d: ran %h then %h", offset, command_log[start],
                         command_log[start + 1]));
        end
      end else begin
        fail($sformatf("offset %0d: %0d commands ran", offset, commands - start));
      end
      expect_write(A_IRQ_STATUS, 32'hF, 1'b0);
    end
  endtask

  // Reset in every clk cycle of a snapshot handshake. The copies read 0
  // after the reset, no command runs, and the next snapshot is exact.
  task automatic test_snapshot_resets(input integer kind);
    integer offset;
    integer start;
    integer tries;
    phase = {"snapshot with ", kind_name(kind)};
    for (offset = 0; offset < 40; offset = offset + 1) begin
      start = commands;
      events_on = 1'b1;
      write_reg(A_SNAP, 32'd1);
      #(offset * 1.111);
      pulse_reset(kind);
      events_on = 1'b0;
      repeat (2) begin
        tries = 0;
        read_reg(A_CNT_PACKETS);
        while (read_error === 1'b1 && tries < 40) begin
          tries = tries + 1;
          read_reg(A_CNT_PACKETS);
        end
        if (read_error !== 1'b0 || read_data !== 32'd0) begin
          fail($sformatf("offset %0d: copy %08h err %0b after the reset", offset, read_data,
                         read_error));
        end
        repeat (6) @(posedge pclk);
      end
      write_until_taken(A_SNAP, 32'd1);
      wait_status_clear(32'h2);
      check_counters();
      if (commands != start) begin
        fail($sformatf("offset %0d: a command ran", offset));
      end
    end
  endtask

  // Events gathered before an APB reset are still reported after it,
  // unless they had reached IRQ_STATUS before the reset cleared it.
  task automatic test_interrupt_resets;
    integer offset;
    phase = "interrupt with APB reset";
    for (offset = 0; offset < 40; offset = offset + 1) begin
      reg delivered;
      @(negedge clk);
      #0.1;
      ev_overflow = 1'b1;
      @(negedge clk);
      #0.1;
      ev_overflow = 1'b0;
      #(offset * 1.111);
      delivered = dut.irq_status[2];
      presetn = 1'b0;
      fork
        #(APB_RESET_NS);
        begin
          @(negedge apb_unit_n);
          #0.01;
          delivered = delivered | dut.irq_status[2];
        end
      join
      presetn = 1'b1;
      repeat (16) @(posedge pclk);
      read_reg(A_IRQ_STATUS);
      if (!delivered && read_data[2] !== 1'b1) begin
        fail($sformatf("offset %0d: event lost by the APB reset", offset));
      end
      expect_write(A_IRQ_STATUS, 32'hF, 1'b0);
    end
  endtask

  task automatic test_core_reset_access;
    phase = "access in core reset";
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    expect_read(A_STATUS, 32'h4, 1'b0);
    expect_read(A_ID, 32'h4C5A_4401, 1'b0);
    expect_read(A_CMD, 32'd0, 1'b1);
    expect_read(A_CNT_PACKETS, 32'd0, 1'b1);
    expect_write(A_CMD, 32'h0000_0101, 1'b1);
    expect_write(A_SNAP, 32'd1, 1'b1);
    expect_write(A_IRQ_ENABLE, 32'h3, 1'b0);
    expect_read(A_IRQ_ENABLE, 32'h3, 1'b0);
    expect_write(A_IRQ_ENABLE, 32'h0, 1'b0);
    rst_n = 1'b1;

    // first access after the release: the core still counts as down
    apb(1'b0, A_CMD, 32'd0, 1'b1);
    if (read_error !== 1'b1) begin
      fail("core register open in the first cycle after rst_n");
    end
    wait_core_up();
    expect_read(A_CMD, 32'd0, 1'b0);

    // CORE_RESET clears for a read sampled at the fourth pclk edge after
    // the release, and is still set at the third
    rst_n = 1'b0;
    repeat (6) @(posedge pclk);
    #1.0;
    rst_n = 1'b1;
    @(posedge pclk);
    apb(1'b0, A_STATUS, 32'd0, 1'b1);
    if (read_data[2] !== 1'b1) begin
      fail("CORE_RESET clear at the third pclk edge after the release");
    end
    rst_n = 1'b0;
    repeat (6) @(posedge pclk);
    #1.0;
    rst_n = 1'b1;
    repeat (2) @(posedge pclk);
    apb(1'b0, A_STATUS, 32'd0, 1'b1);
    if (read_data[2] !== 1'b0) begin
      fail("CORE_RESET set at the fourth pclk edge after the release");
    end
    wait_core_up();
  endtask

  task automatic test_apb_reset_access;
    integer start;
    phase = "access after APB reset";
    start = commands;

    // a core that keeps counting through an APB reset
    events_on = 1'b1;
    presetn = 1'b0;
    #(APB_RESET_NS);
    @(posedge pclk);
    #0.1;
    presetn = 1'b1;

    // setup phase in the first pclk cycle after the release
    apb(1'b0, A_ID, 32'd0, 1'b0);
    if (read_data !== 32'h4C5A_4401 || read_error !== 1'b0) begin
      fail($sformatf("first read after presetn: %08h err %0b", read_data, read_error));
    end
    if (wait_states == 0) begin
      fail("no wait state while the APB reset tree releases");
    end
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    snapshot();
    check_counters();

    @(posedge pclk);
    #0.1;
    presetn = 1'b0;
    #(APB_RESET_NS);
    @(posedge pclk);
    #0.1;
    presetn = 1'b1;
    apb(1'b1, A_CMD, 32'h0000_0107, 1'b0);
    if (read_error !== 1'b0) begin
      fail("first write after presetn refused");
    end
    wait_status_clear(32'h1);
    if (commands != start + 1) begin
      fail("first command after presetn did not run once");
    end
    expect_write(A_IRQ_STATUS, 32'hF, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    integer kind;

    // both resets from a random start
    #0.1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(CORE_RESET_NS);
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait_core_up();

    test_map();
    test_commands();
    test_counters();
    test_interrupts();
    test_core_reset_access();
    test_apb_reset_access();
    for (kind = 0; kind < 5; kind = kind + 1) begin
      test_command_resets(kind);
      test_snapshot_resets(kind);
    end
    test_interrupt_resets();

    $display("commands seen %0d", commands);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
