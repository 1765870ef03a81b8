`timescale 1ns / 1ps
// Ethernet unit testbench: RGMII frames at the pins against the model's frames
module tb_eth;

  `include "vectors.svh"

  // clocks: receive from the PHY, transmit from the PLL with its 90 degree phase
  logic rgmii_rxc = 1'b0;
  logic eth_tx_clk = 1'b0;
  logic eth_tx_clk90 = 1'b0;

  always #4.0 rgmii_rxc = ~rgmii_rxc;
  initial begin
    #1.3;
    forever #4.0004 eth_tx_clk = ~eth_tx_clk;
  end
  always @(eth_tx_clk) eth_tx_clk90 <= #2.0 eth_tx_clk;

  logic eth_rx_rst = 1'b1;
  logic eth_tx_rst = 1'b1;
  logic ws_rst = 1'b0;

  // DUT
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = 4'd0;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;

  logic        up_valid, up_ready, up_bank, up_last;
  logic [1:0]  up_op;
  logic [7:0]  up_seq, up_gen;
  logic [2:0]  up_set;
  logic [4:0]  up_beam;
  logic [5:0]  up_elem;
  logic [35:0] up_data;
  logic [31:0] up_crc;
  logic [47:0] up_src_mac;

  logic        ack_valid = 1'b0, ack_ready, ack_bank = 1'b0;
  logic [1:0]  ack_op = '0;
  logic [7:0]  ack_seq = '0, ack_gen = '0, ack_status = '0;
  logic [2:0]  ack_set = '0;
  logic [47:0] ack_dst_mac = '0;

  logic         rpt_valid = 1'b0, rpt_ready;
  logic [15:0]  rpt_period = '0;
  logic [255:0] rpt_status = '0;

  logic        report_en = 1'b1;
  logic [47:0] card_mac = CARD_MAC;
  logic [47:0] report_dst = REPORT_DST;
  logic [1:0]  rx_counter_clear = '0;
  logic [31:0] eth_rx_frames, eth_rx_errors;
  logic        bad_arg_sent, commit_ok;

  eth_top dut (
    .eth_rx_clk(rgmii_rxc), .eth_rx_rst, .rgmii_rx_ctl, .rgmii_rxd, .rx_mac_addr(card_mac),
    .up_valid, .up_ready, .up_op, .up_seq, .up_set, .up_bank, .up_gen, .up_beam, .up_elem,
    .up_data, .up_last, .up_crc, .up_src_mac,
    .rx_counter_clear, .eth_rx_frames, .eth_rx_errors, .bad_arg_sent,
    .ws_rst,
    .eth_tx_clk, .eth_tx_clk90, .eth_tx_rst, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .tx_mac_addr(card_mac), .report_dst, .report_en,
    .ack_valid, .ack_ready, .ack_op, .ack_seq, .ack_set, .ack_bank, .ack_gen, .ack_status,
    .ack_dst_mac,
    .rpt_valid, .rpt_ready, .rpt_period, .rpt_status,
    .commit_ok
  );

  // vectors
  logic [7:0]   rx_bytes [RX_BYTES];
  logic [63:0]  rx_index [RX_FRAMES];
  logic [7:0]   tx_bytes [TX_BYTES];
  logic [31:0]  tx_index [TX_FRAMES];
  logic [149:0] entries  [ENTRIES];
  logic [271:0] report   [1];

  initial begin
    $readmemh("rx_frames.hex", rx_bytes);
    $readmemh("rx_index.hex", rx_index);
    $readmemh("tx_frames.hex", tx_bytes);
    $readmemh("tx_index.hex", tx_index);
    $readmemh("entries.hex", entries);
    $readmemh("report.hex", report);
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // RGMII receive driver, data centered between the clock edges as with the PHY delay on
  task automatic drive_byte(input logic [7:0] data, input logic error);
    @(negedge rgmii_rxc);
    #2.0;
    rgmii_rxd    = data[3:0];
    rgmii_rx_ctl = 1'b1;
    @(posedge rgmii_rxc);
    #2.0;
    rgmii_rxd    = data[7:4];
    rgmii_rx_ctl = 1'b1 ^ error;
  endtask

  task automatic drive_idle(input int bytes);
    repeat (bytes) begin
      @(negedge rgmii_rxc);
      #2.0;
      rgmii_rxd    = 4'd0;
      rgmii_rx_ctl = 1'b0;
      @(posedge rgmii_rxc);
      #2.0;
      rgmii_rx_ctl = 1'b0;
    end
  endtask

  task automatic send_frame(input int frame, input int error_at = -1, input int cut_at = -1);
    int offset, length;
    offset = int'(rx_index[frame][63:48]);
    length = int'(rx_index[frame][47:32]);
    for (int i = 0; i < length && i != cut_at; i++)
      drive_byte(rx_bytes[offset + i], i == error_at);
    drive_idle(12);
  endtask

  // upload entries taken by the ws side
  logic [149:0] got_entries [$];
  bit           ws_stall = 1'b0;

  // The ws side's FIFO refuses entries while ws is in reset.
  assign up_ready = !ws_stall && !ws_rst;

  always @(posedge rgmii_rxc)
    if (up_valid && up_ready)
      got_entries.push_back({up_op, up_seq, up_set, up_bank, up_gen, up_beam, up_elem, up_data,
                             up_last, up_crc, up_src_mac});

  // Compare the fields each kind of request carries.
  function automatic logic [149:0] entry_mask(input logic [1:0] op);
    logic [149:0] mask;
    mask = {2'b11, 8'hFF, 3'b111, 1'b1, 8'hFF, 5'd0, 6'd0, 36'd0, 1'b1, 32'd0, 48'hFFFF_FFFF_FFFF};
    if (op == 2'd2) mask |= {2'b00, 8'h00, 3'b000, 1'b0, 8'h00, 5'h1F, 6'h3F, 36'hF_FFFF_FFFF, 1'b0,
                             32'd0, 48'd0};
    if (op == 2'd3) mask |= {70'd0, 32'hFFFF_FFFF, 48'd0};
    return mask;
  endfunction

  task automatic expect_entries(input int frame, input string name);
    int first, count, timeout;
    bit ok;
    first = int'(rx_index[frame][31:16]);
    count = int'(rx_index[frame][15:0]);
    timeout = 0;
    while (got_entries.size() < count && timeout < 2000) begin
      @(posedge rgmii_rxc);
      timeout++;
    end
    repeat (20) @(posedge rgmii_rxc);
    ok = got_entries.size() == count;
    for (int i = 0; i < count && ok; i++) begin
      logic [149:0] mask;
      mask = entry_mask(entries[first + i][149:148]);
      if ((got_entries[i] & mask) != (entries[first + i] & mask)) begin
        ok = 1'b0;
        $display("  entry %0d: got %h expected %h", i, got_entries[i] & mask,
                 entries[first + i] & mask);
      end
    end
    check(ok, $sformatf("%s: %0d upload entries expected, %0d taken", name, count,
                        got_entries.size()));
  endtask

  // RGMII transmit monitor, sampling on both edges of the forwarded clock
  logic [7:0] got_tx [$];
  int         got_frames [$];
  int         got_lengths [$];
  logic [3:0] low_nibble;
  logic       low_en, in_frame = 1'b0;
  int         frame_start = 0, gap = 100, min_gap = 100;

  always @(posedge rgmii_txc) begin
    low_nibble <= rgmii_txd;
    low_en     <= rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (low_en !== rgmii_tx_ctl && !eth_tx_rst)
      check(1'b0, "TX_CTL differs between the halves of a byte");
    if (low_en) begin
      if (!in_frame) begin
        if (gap < min_gap) min_gap = gap;
        frame_start = got_tx.size();
      end
      in_frame = 1'b1;
      got_tx.push_back({rgmii_txd, low_nibble});
    end else begin
      if (in_frame) begin
        got_frames.push_back(frame_start);
        got_lengths.push_back(got_tx.size() - frame_start);
        gap = 0;
      end else begin
        gap++;
      end
      in_frame = 1'b0;
    end
  end

  task automatic expect_tx(input int frame, input string name);
    int offset, length, start, count, timeout;
    bit ok;
    offset = int'(tx_index[frame][31:16]);
    length = int'(tx_index[frame][15:0]);
    timeout = 0;
    while (got_frames.size() == 0 && timeout < 4000) begin
      @(posedge eth_tx_clk);
      timeout++;
    end
    if (got_frames.size() == 0) begin
      check(1'b0, $sformatf("%s: no frame sent", name));
      return;
    end
    start = got_frames.pop_front();
    count = got_lengths.pop_front();
    ok = count == length;
    for (int i = 0; i < length && ok; i++)
      if (got_tx[start + i] !== tx_bytes[offset + i]) begin
        ok = 1'b0;
        $display("  byte %0d: got %h expected %h", i, got_tx[start + i], tx_bytes[offset + i]);
      end
    check(ok, $sformatf("%s: frame of %0d bytes against %0d expected", name, count, length));
  endtask

  // Waits until the transmitter has been quiet for a while, then sorts the frames sent into
  // copies of one expected frame and others.
  task automatic count_sent(input int frame, output int matching, output int others);
    int offset, length, quiet;
    offset   = int'(tx_index[frame][31:16]);
    length   = int'(tx_index[frame][15:0]);
    matching = 0;
    others   = 0;
    quiet    = 0;
    while (quiet < 300) begin
      @(posedge eth_tx_clk);
      quiet = rgmii_tx_ctl ? 0 : quiet + 1;
    end
    while (got_frames.size() != 0) begin : one_frame
      int start, count;
      bit same;
      start = got_frames.pop_front();
      count = got_lengths.pop_front();
      same  = count == length;
      for (int i = 0; i < length && same; i++)
        same = got_tx[start + i] === tx_bytes[offset + i];
      if (same) matching++;
      else      others++;
    end
  endtask

  task automatic expect_no_tx(input string name);
    repeat (300) @(posedge eth_tx_clk);
    check(got_frames.size() == 0, $sformatf("%s: unexpected frame sent", name));
    got_frames.delete();
    got_lengths.delete();
  endtask

  // ws side replies
  task automatic send_ack(input logic [149:0] request, input logic [7:0] status);
    @(posedge eth_tx_clk);
    ack_valid   <= 1'b1;
    ack_op      <= request[149:148];
    ack_seq     <= request[147:140];
    ack_set     <= request[139:137];
    ack_bank    <= request[136];
    ack_gen     <= request[135:128];
    ack_dst_mac <= request[47:0];
    ack_status  <= status;
    do @(posedge eth_tx_clk); while (!ack_ready && !eth_tx_rst);
    ack_valid <= 1'b0;
  endtask

  // One request through the ws side: its entries, the reply the model expects, and the
  // status taken from that reply.
  task automatic request_with_reply(input int rx_frame, input int tx_frame, input string name);
    logic [149:0] last;
    got_entries.delete();
    send_frame(rx_frame);
    expect_entries(rx_frame, name);
    if (got_entries.size() == 0) return;
    last = got_entries[got_entries.size() - 1];
    send_ack(last, tx_bytes[int'(tx_index[tx_frame][31:16]) + 26]);
    expect_tx(tx_frame, name);
  endtask

  task automatic bad_request(input int rx_frame, input int tx_frame, input string name);
    got_entries.delete();
    send_frame(rx_frame);
    expect_entries(rx_frame, name);
    expect_tx(tx_frame, name);
  endtask

  task automatic ignored(input int rx_frame, input string name);
    got_entries.delete();
    send_frame(rx_frame);
    expect_entries(rx_frame, name);
    expect_no_tx(name);
  endtask

  // counters
  int expected_frames = 0;
  int expected_errors = 0;

  task automatic check_counters(input string name);
    repeat (4) @(posedge rgmii_rxc);
    check(eth_rx_frames == 32'(expected_frames) && eth_rx_errors == 32'(expected_errors),
          $sformatf("%s: ETH_RX %0d ETH_RX_ERR %0d, expected %0d and %0d", name, eth_rx_frames,
                    eth_rx_errors, expected_frames, expected_errors));
  endtask

  int bad_args = 0;
  int commits_ok = 0;

  always @(posedge rgmii_rxc) if (bad_arg_sent) bad_args++;
  always @(posedge eth_tx_clk) if (commit_ok) commits_ok++;

  // transmit pins in reset
  always @(posedge eth_tx_clk)
    if (eth_tx_rst === 1'b1) begin
      #3.0;
      if (eth_tx_rst === 1'b1 && (rgmii_txc !== 1'b0 || rgmii_tx_ctl !== 1'b0 || rgmii_txd !== 4'd0))
        check(1'b0, "transmit pins not low in reset");
    end

  initial begin
    repeat (10) @(posedge rgmii_rxc);
    eth_rx_rst <= 1'b0;
    @(posedge eth_tx_clk);
    eth_tx_rst <= 1'b0;

    // A frame arriving in the first cycle after the receive reset is taken whole.
    repeat (20) @(posedge rgmii_rxc);
    eth_rx_rst <= 1'b1;
    @(negedge rgmii_rxc);
    fork
      begin
        @(posedge rgmii_rxc);
        eth_rx_rst <= 1'b0;
      end
      request_with_reply(RX_OPEN_OK, TX_OPEN_OK, "open right after receive reset");
    join
    expected_frames++;

    // requests and replies
    request_with_reply(RX_WRITE_OK, TX_WRITE_OK, "write");
    request_with_reply(RX_COMMIT, TX_COMMIT, "commit refused");
    request_with_reply(RX_COMMIT_OK, TX_COMMIT_OK, "commit");
    request_with_reply(RX_LONGEST, TX_LONGEST, "1518-byte frame");
    request_with_reply(RX_LONG_WRITE, TX_LONG_WRITE, "write with trailing bytes");
    request_with_reply(RX_SHORT_PREAMBLE, TX_SHORT_PREAMBLE, "short preamble");
    expected_frames += 6;
    check(commits_ok == 1, "commit answered OK raised once");
    check_counters("after requests");

    // frames that are not for us or not intact
    ignored(RX_BAD_FCS, "bad FCS");
    ignored(RX_BAD_PAYLOAD_BIT, "flipped payload bit");
    expected_errors += 2;
    ignored(RX_WRONG_DST, "other destination");
    ignored(RX_BROADCAST, "broadcast");
    ignored(RX_WRONG_TYPE, "other EtherType");
    ignored(RX_RUNT, "60-byte frame");
    ignored(RX_TOO_LONG, "1519-byte frame");
    got_entries.delete();
    send_frame(RX_OPEN_OK, 30);
    expect_entries(RX_BAD_FCS, "receive error");
    expect_no_tx("receive error");
    expected_errors++;
    check_counters("after ignored frames");

    // malformed requests
    bad_request(RX_BAD_OPCODE, TX_BAD_OPCODE, "opcode 7");
    bad_request(RX_ZERO_OPCODE, TX_ZERO_OPCODE, "opcode 0");
    bad_request(RX_BAD_WHERE, TX_BAD_WHERE, "unused bits of byte 2");
    bad_request(RX_SHORT_WRITE, TX_SHORT_WRITE, "short write");
    bad_request(RX_BAD_BEAM, TX_BAD_BEAM, "beam 32");
    bad_request(RX_BAD_ZERO, TX_BAD_ZERO, "byte 5 not zero");
    bad_request(RX_BAD_RANGE, TX_BAD_RANGE, "real part beyond 18 bits");
    bad_request(RX_BAD_RANGE_IM, TX_BAD_RANGE_IM, "imaginary part beyond 18 bits");
    expected_frames += 8;
    check(bad_args == 8, $sformatf("BAD_ARG replies counted %0d", bad_args));
    check_counters("after malformed requests");

    // BAD_ARG replies lost to a full queue: ws replies hold the transmitter, so the four
    // queue places fill and the fifth and sixth replies are lost, but all six are counted.
    begin : queue_full
      int bad_before, acks_sent, sent, others;
      bit acks_on;
      bad_before = bad_args;
      acks_sent  = 0;
      acks_on    = 1'b1;
      got_entries.delete();
      fork
        begin
          @(posedge eth_tx_clk);
          ack_valid   <= 1'b1;
          ack_op      <= 2'd1;
          ack_seq     <= 8'h5A;
          ack_set     <= 3'd2;
          ack_bank    <= 1'b1;
          ack_gen     <= 8'd9;
          ack_dst_mac <= HOST_MAC;
          ack_status  <= 8'd1;
          do begin
            @(posedge eth_tx_clk);
            if (ack_ready) acks_sent++;
          end while (acks_on || !ack_ready);
          ack_valid <= 1'b0;
        end
        begin
          repeat (6) send_frame(RX_BAD_OPCODE);
          repeat (200) @(posedge rgmii_rxc);
          acks_on = 1'b0;
        end
      join
      expected_frames += 6;
      check(bad_args - bad_before == 6,
            $sformatf("queue full: %0d of 6 BAD_ARG replies counted", bad_args - bad_before));
      count_sent(TX_BAD_OPCODE, sent, others);
      check(sent == 4 && others == acks_sent,
            $sformatf("queue full: %0d BAD_ARG replies sent after %0d of %0d ws replies, 4 expected",
                      sent, others, acks_sent));
      check(got_entries.size() == 0, "queue full: malformed requests not passed on");
      check_counters("after a full reply queue");
    end

    // BAD_ARG replies lost to an eth tx reset are counted, and none is sent after it.
    begin : tx_reset_loss
      int bad_before;
      bad_before = bad_args;
      @(posedge eth_tx_clk);
      eth_tx_rst <= 1'b1;
      repeat (2) send_frame(RX_BAD_WHERE);
      repeat (20) @(posedge rgmii_rxc);
      @(posedge eth_tx_clk);
      eth_tx_rst <= 1'b0;
      expected_frames += 2;
      check(bad_args - bad_before == 2,
            $sformatf("eth tx in reset: %0d of 2 BAD_ARG replies counted", bad_args - bad_before));
      expect_no_tx("BAD_ARG replies lost in an eth tx reset");
      check_counters("after an eth tx reset");
      bad_request(RX_BAD_WHERE, TX_BAD_WHERE, "malformed request after an eth tx reset");
      expected_frames++;
      check(bad_args - bad_before == 3, "BAD_ARG reply after an eth tx reset counted once");
    end

    // Two requests may wait for the ws side, and a third that completes meanwhile is dropped.
    got_entries.delete();
    ws_stall = 1'b1;
    send_frame(RX_BURST_0);
    send_frame(RX_BURST_1);
    send_frame(RX_BURST_2);
    expected_frames += 3;
    repeat (50) @(posedge rgmii_rxc);
    check(got_entries.size() == 0, "no entry taken while the ws side stalls");
    ws_stall = 1'b0;
    begin
      int first0, first1;
      bit ok;
      repeat (400) @(posedge rgmii_rxc);
      first0 = int'(rx_index[RX_BURST_0][31:16]);
      first1 = int'(rx_index[RX_BURST_1][31:16]);
      ok = got_entries.size() == 128;
      for (int i = 0; i < 64 && ok; i++)
        ok = (got_entries[i] & entry_mask(2'd2)) == (entries[first0 + i] & entry_mask(2'd2))
          && (got_entries[64 + i] & entry_mask(2'd2)) == (entries[first1 + i] & entry_mask(2'd2));
      check(ok, $sformatf("two waiting writes delivered, the third dropped: %0d entries",
                          got_entries.size()));
    end
    expect_no_tx("dropped third write");
    check_counters("after burst");

    // A stalled ws side takes entries at its own pace.
    got_entries.delete();
    fork
      send_frame(RX_BURST_2);
      repeat (300) begin
        @(posedge rgmii_rxc);
        ws_stall = $urandom_range(0, 2) == 0;
      end
    join
    ws_stall = 1'b0;
    expect_entries(RX_BURST_2, "write through a stalling ws side");
    expected_frames++;

    // Requests are dropped without a reply while the ws domain is in reset, and a reset
    // in the middle of a write drops its remaining entries.
    ws_rst = 1'b1;
    got_entries.delete();
    send_frame(RX_OPEN_OK);
    send_frame(RX_BAD_OPCODE);
    expected_frames += 2;
    repeat (100) @(posedge rgmii_rxc);
    check(got_entries.size() == 0, "no entries while ws is in reset");
    expect_no_tx("ws in reset");
    ws_rst = 1'b0;
    repeat (10) @(posedge rgmii_rxc);
    got_entries.delete();
    fork
      send_frame(RX_WRITE_OK);
      begin
        while (got_entries.size() < 10) @(posedge rgmii_rxc);
        ws_rst = 1'b1;
        repeat (20) @(posedge rgmii_rxc);
        ws_rst = 1'b0;
      end
    join
    repeat (300) @(posedge rgmii_rxc);
    check(got_entries.size() == 10, $sformatf("ws reset drops the rest of a write, %0d taken",
                                               got_entries.size()));
    expected_frames++;
    request_with_reply(RX_WRITE_OK, TX_WRITE_OK, "write after ws reset");
    expected_frames++;
    check_counters("after ws resets");

    // Receive reset in the middle of a frame, then a good frame.
    got_entries.delete();
    fork
      send_frame(RX_WRITE_OK, -1, 200);
      begin
        repeat (150) @(posedge rgmii_rxc);
        eth_rx_rst <= 1'b1;
        repeat (5) @(posedge rgmii_rxc);
        eth_rx_rst <= 1'b0;
      end
    join
    repeat (50) @(posedge rgmii_rxc);
    check(got_entries.size() == 0, "receive reset drops the frame in flight");
    expected_frames = 0;
    expected_errors = 0;
    check_counters("counters cleared by the receive reset");
    request_with_reply(RX_COMMIT, TX_COMMIT, "commit after receive reset");
    expected_frames++;

    // Transmit reset in the middle of a reply: the frame is cut, the pins go low, and the
    // next reply is whole.
    got_entries.delete();
    send_frame(RX_OPEN_OK);
    expect_entries(RX_OPEN_OK, "open before transmit reset");
    expected_frames++;
    fork
      send_ack(got_entries[0], 8'd0);
      begin
        repeat (30) @(posedge eth_tx_clk);
        eth_tx_rst <= 1'b1;
        repeat (10) @(posedge eth_tx_clk);
        eth_tx_rst <= 1'b0;
      end
    join
    repeat (200) @(posedge eth_tx_clk);
    got_frames.delete();
    got_lengths.delete();
    got_tx.delete();
    request_with_reply(RX_OPEN_OK, TX_OPEN_OK, "open after transmit reset");
    expected_frames++;

    // A reply waiting in the first cycle after the transmit reset is sent whole, after a full
    // gap since the frame before.
    @(posedge eth_tx_clk);
    eth_tx_rst <= 1'b1;
    repeat (5) @(posedge eth_tx_clk);
    begin : first_cycle
      logic [149:0] request;
      request = entries[int'(rx_index[RX_OPEN_OK][31:16])];
      eth_tx_rst  <= 1'b0;
      ack_valid   <= 1'b1;
      ack_op      <= request[149:148];
      ack_seq     <= request[147:140];
      ack_set     <= request[139:137];
      ack_bank    <= request[136];
      ack_gen     <= request[135:128];
      ack_dst_mac <= request[47:0];
      ack_status  <= tx_bytes[int'(tx_index[TX_OPEN_OK][31:16]) + 26];
      do @(posedge eth_tx_clk); while (!ack_ready);
      ack_valid <= 1'b0;
    end
    expect_tx(TX_OPEN_OK, "reply in the first cycle after transmit reset");

    // reports: sent when enabled, dropped unsent when not
    @(posedge eth_tx_clk);
    rpt_valid  <= 1'b1;
    rpt_period <= report[0][271:256];
    rpt_status <= report[0][255:0];
    do @(posedge eth_tx_clk); while (!rpt_ready);
    rpt_valid <= 1'b0;
    expect_tx(TX_REPORT, "report");
    report_en <= 1'b0;
    @(posedge eth_tx_clk);
    rpt_valid <= 1'b1;
    do @(posedge eth_tx_clk); while (!rpt_ready);
    rpt_valid <= 1'b0;
    expect_no_tx("report while disabled");
    report_en <= 1'b1;

    // A counter cleared in the cycle of an event reads 1.
    got_entries.delete();
    fork
      send_frame(RX_BAD_FCS);
      begin
        wait (dut.mac.frame_error);
        rx_counter_clear <= 2'b10;
        @(posedge rgmii_rxc);
        rx_counter_clear <= 2'b00;
      end
    join
    check(eth_rx_errors == 32'd1, $sformatf("clear with an error in the same cycle reads %0d",
                                            eth_rx_errors));

    // The model's ci_short system case: its upload requests, each answered with the status of
    // the model's reply, and its reports.
    card_mac = CASE_MAC;
    repeat (20) @(posedge eth_tx_clk);
    for (int i = 0; i < CASE_REQUESTS; i++)
      request_with_reply(CASE_RX_FIRST + i, CASE_TX_FIRST + i, $sformatf("system case request %0d", i));
    for (int i = 0; i < CASE_REPORTS; i++) begin : case_report
      int offset;
      offset = int'(tx_index[CASE_TX_FIRST + CASE_REQUESTS + i][31:16]);
      for (int b = 0; b < 6; b++) report_dst[47 - 8*b -: 8] = tx_bytes[offset + 8 + b];
      @(posedge eth_tx_clk);
      rpt_valid  <= 1'b1;
      rpt_period <= {tx_bytes[offset + 24], tx_bytes[offset + 25]};
      for (int u = 0; u < 32; u++) rpt_status[8*u +: 8] <= tx_bytes[offset + 26 + u];
      do @(posedge eth_tx_clk); while (!rpt_ready);
      rpt_valid <= 1'b0;
      expect_tx(CASE_TX_FIRST + CASE_REQUESTS + i, $sformatf("system case report %0d", i));
    end

    // Replies queued back to back keep the gap.
    check(min_gap >= 12, $sformatf("smallest gap between frames %0d bytes", min_gap));

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #5ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
