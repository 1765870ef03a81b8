`timescale 1ns / 1ps
// Card stand-in that answers with the model's expected outputs, for loopback runs
module tb_card_stub #(
  parameter int NUM_SUBBANDS  = 4,
  parameter int PERIOD_CYCLES = 60_000
) (
  input  logic        ref_clk_25,
  input  logic        card_reset_n,
  input  logic        est_clk,
  input  logic        est_frame,
  input  logic [7:0]  est_data,
  output logic        wt_clk,
  output logic        wt_frame,
  output logic [11:0] wt_data,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        phy_reset_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        host_irq_n
);

  import tb_pkg::*;

  localparam int EST_FRAME_WORDS = NUM_SUBBANDS * 64 + 3;
  localparam int WT_FRAME_WORDS  = NUM_SUBBANDS * 32 + 3;

  // ---------------------------------------------------------------- plants

  int  plant_drop_frame   = -1;
  int  plant_repeat_frame = -1;
  int  plant_swap_layers  = -1;
  int  plant_bad_crc      = -1;
  int  plant_late_frame   = -1;
  int  plant_drop_report  = -1;
  bit  plant_miso_late    = 1'b0;
  bit  plant_unknown_wt   = 1'b0;

  // ---------------------------------------------------------------- power-on

  bit  running = 1'b0;

  initial
    forever begin
      wait (card_reset_n === 1'b1);
      #(41_000.0);
      if (card_reset_n === 1'b1)
        running = 1'b1;
      wait (card_reset_n !== 1'b1);
      running = 1'b0;
    end

  assign phy_reset_n = running;
  assign host_irq_n  = 1'b1;

  // ---------------------------------------------------------------- expected outputs

  // The expected frames are read by a receiver of our own that sees no
  // link.
  tb_wt_link #(.NUM_SUBBANDS(NUM_SUBBANDS)) frames (.wt_clk(1'b0), .wt_frame(1'b0), .wt_data(12'h000));

  logic [31:0] counter_value [32];

  function automatic bit load(input string dir, input int frame_count, input int first, input int periods,
                              input int eth_frames);
    int fd, value;
    string name;

    if (!frames.load(dir, frame_count, first, periods))
      return 1'b0;
    for (int i = 0; i < 32; i++)
      counter_value[i] = '0;
    fd = $fopen({dir, "/counters.txt"}, "r");
    if (fd == 0)
      return 1'b0;
    while ($fscanf(fd, "%s %d\n", name, value) == 2)
      for (int i = 0; i < 11; i++)
        if (name == counter_name(i))
          counter_value[16 + i] = value;
    $fclose(fd);
    return eth_sink.load(dir, eth_frames, first, periods);
  endfunction

  function automatic string counter_name(input int index);
    case (index)
      0: return "RX_GOOD";
      1: return "RX_CRC_ERR";
      2: return "RX_DROPPED";
      3: return "LINK_LOSS";
      4: return "FRESH_JOBS";
      5: return "STALE_JOBS";
      6: return "STALE_DROPPED";
      7: return "TX_FRAMES";
      8: return "ETH_RX";
      9: return "ETH_RX_ERR";
      default: return "UPLOAD_REFUSED";
    endcase
  endfunction

  // ---------------------------------------------------------------- estimate link in

  // Lane skews are taken from the driver, so every lane is sampled in the
  // middle of its bit.
  real        lane_skew_ns [9];
  logic [7:0] aligned_data;
  logic       aligned_frame;
  logic       aligned_clk;

  initial
    for (int i = 0; i < 9; i++)
      lane_skew_ns[i] = 0.0;

  tb_delay clock_align (.a(est_clk), .z(aligned_clk));
  tb_delay frame_align (.a(est_frame), .z(aligned_frame));

  for (genvar i = 0; i < 8; i++) begin : lane
    tb_delay data_align (.a(est_data[i]), .z(aligned_data[i]));
  end

  initial begin
    #1;
    clock_align.delay_ns = 4.0;
    frame_align.delay_ns = 4.0 - lane_skew_ns[8];
  end

  for (genvar i = 0; i < 8; i++) begin : lane_setting
    initial begin
      #1;
      lane[i].data_align.delay_ns = 4.0 - lane_skew_ns[i];
    end
  end

  tb_link_rx #(.LANES(8)) est_rx (
    .link_clk(aligned_clk), .frame_lane(aligned_frame), .lanes(aligned_data), .disruption_allowed(1'b1)
  );

  logic [31:0] est_words [EST_FRAME_WORDS];
  int  est_count = 0;
  bit  est_in_frame = 1'b0;
  int  est_frames_good = 0;
  int  est_frames_bad  = 0;
  int  next_send = 0;

  initial
    forever begin
      @(est_rx.word_ready or est_rx.lock_lost);
      if (est_rx.lost_now)
        est_in_frame = 1'b0;
      else if (est_in_frame) begin
        est_words[est_count] = est_rx.word[31:0];
        est_count++;
        if (est_count == EST_FRAME_WORDS) begin
          est_in_frame = 1'b0;
          estimate_frame_done();
        end
      end else if (est_rx.word[31:0] == EST_SYNC) begin
        est_words[0] = EST_SYNC;
        est_count    = 1;
        est_in_frame = 1'b1;
      end
    end

  // A good frame releases every expected frame up to its own (period, user).
  task automatic estimate_frame_done();
    logic [31:0] crc;
    int period, user, index;

    crc = 32'hFFFF_FFFF;
    for (int n = 1; n < EST_FRAME_WORDS - 1; n++)
      crc = link_crc_step(crc, {16'h0, est_words[n]}, 32);
    if (crc != est_words[EST_FRAME_WORDS-1]) begin
      est_frames_bad++;
      return;
    end
    est_frames_good++;
    period = est_words[1][31:16];
    user   = est_words[1][15:11];
    index  = frames.period_position(period, user);
    if (index < 0)
      return;
    while (next_send < frames.exp_frames
           && frames.period_position(frames.exp_period[next_send], frames.exp_user[next_send]) <= index) begin
      queue_frame(next_send);
      next_send++;
    end
  endtask

  // ---------------------------------------------------------------- weight link out

  int      send_queue [$];
  realtime send_time  [$];

  task automatic queue_frame(input int index);
    realtime at;

    if (index == plant_drop_frame)
      return;
    at = $realtime + (index == plant_late_frame ? 150_000.0 : 3_000.0);
    if (index == plant_swap_layers && index + 1 < frames.exp_frames) begin
      send_queue.push_back(index + 1);
      send_time.push_back(at);
      next_send++;
    end
    send_queue.push_back(index);
    send_time.push_back(at);
    if (index == plant_repeat_frame) begin
      send_queue.push_back(index);
      send_time.push_back(at);
    end
  endtask

  localparam real WT_BIT_NS = 1.0 / 0.6;

  logic       wt_clock_source = 1'b0;
  logic       wt_frame_source = 1'b0;
  logic [11:0] wt_lane_source = '0;

  initial begin : weight_words
    realtime     t_next;
    logic [47:0] word;
    int          index, position, idle;

    t_next   = 0.0;
    index    = -1;
    position = 0;
    idle     = 0;
    forever begin
      if (!running) begin
        index = -1;
        idle  = 0;
        word  = WT_IDLE;
      end else if (index < 0 && idle >= MIN_IDLE_WORDS && send_queue.size() > 0
                   && send_time[0] <= $realtime) begin
        index    = send_queue.pop_front();
        send_time.delete(0);
        position = 0;
      end
      if (index >= 0) begin
        word = frames.expected[index * WT_FRAME_WORDS + position];
        if (index == plant_bad_crc && position == WT_FRAME_WORDS - 1)
          word[0] = !word[0];
        position++;
        if (position == WT_FRAME_WORDS) begin
          sent_frame(index);
          index = -1;
          idle  = 0;
        end
      end else begin
        word = WT_IDLE;
        idle++;
      end
      for (int k = 0; k < 4; k++) begin
        wt_clock_source = running && k % 2 == 0;
        wt_frame_source = running && k < 2;
        for (int i = 0; i < 12; i++)
          wt_lane_source[i] = running && word[4*i + 3 - k];
        t_next += WT_BIT_NS;
        #(t_next - $realtime);
      end
    end
  end

  assign wt_clk   = wt_clock_source;
  assign wt_frame = wt_frame_source;
  assign wt_data  = plant_unknown_wt && running ? 12'hxxx : wt_lane_source;

  // ---------------------------------------------------------------- Ethernet

  logic       eth_tx_clk, eth_tx_ctl;
  logic [3:0] eth_tx_data;

  tb_rgmii_sink eth_sink (.clk(rgmii_rxc), .ctl(rgmii_rx_ctl), .data(rgmii_rxd));
  tb_rgmii_source #(.CLOCK_DELAY_NS(2.0)) eth_source (.clk(eth_tx_clk), .ctl(eth_tx_ctl), .data(eth_tx_data));

  assign rgmii_txc    = running && eth_tx_clk;
  assign rgmii_tx_ctl = running && eth_tx_ctl;
  assign rgmii_txd    = running ? eth_tx_data : 4'h0;

  int replies_sent = 0;
  int reports_sent = 0;
  int reply_queue [$];
  event reply_pushed;

  initial begin
    eth_sink.quiet        = 1'b1;
    eth_sink.reports_from = 0.0;
  end

  // each request gets the next expected reply
  initial begin : replies
    int n;
    forever begin
      @(eth_sink.frame_done);
      n = 0;
      for (int i = 0; i < eth_sink.exp_frames; i++)
        if (!eth_sink.exp_report[i]) begin
          if (n == replies_sent)
            reply_queue.push_back(i);
          n++;
        end
      -> reply_pushed;
      replies_sent++;
    end
  end

  initial
    forever begin
      while (reply_queue.size() == 0)
        @(reply_pushed);
      #(2_000.0);
      send_expected(reply_queue.pop_front());
    end

  task automatic send_expected(input int index);
    for (int i = 0; i < eth_sink.exp_length[index]; i++)
      eth_source.frame[i] = eth_sink.expected[eth_sink.exp_offset[index] + i];
    eth_source.send(eth_sink.exp_length[index]);
  endtask

  // the report of a period follows its last expected weight frame
  task automatic sent_frame(input int index);
    for (int i = index + 1; i < frames.exp_frames; i++)
      if (frames.exp_period[i] == frames.exp_period[index])
        return;
    for (int i = 0; i < eth_sink.exp_frames; i++)
      if (eth_sink.exp_report[i] && eth_sink.exp_period[i] == frames.exp_period[index] && i != plant_drop_report) begin
        reports_sent++;
        reply_queue.push_back(i);
        -> reply_pushed;
      end
  endtask

  // ---------------------------------------------------------------- SPI

  logic [31:0] registers [128];
  logic [47:0] shift_in;
  logic [31:0] read_value;
  int          spi_bit = 0;
  logic        miso_level = 1'b0;

  initial
    for (int i = 0; i < 128; i++)
      registers[i] = '0;

  assign spi_miso = running && spi_cs_n === 1'b0 ? miso_level : 1'bz;

  initial
    forever begin
      @(negedge spi_cs_n);
      spi_bit    = 0;
      miso_level = 1'b0;
    end

  always @(posedge spi_cs_n)
    if (running && spi_bit == 40 && !shift_in[39])
      registers[shift_in[38:32]] = shift_in[31:0];

  // MISO for the host's next rising edge, launched after this one
  always @(posedge spi_sck)
    if (spi_cs_n === 1'b0 && running) begin
      shift_in = {shift_in[46:0], spi_mosi};
      spi_bit++;
      if (spi_bit == 8 && shift_in[7])
        read_value = register_value(shift_in[6:0]);
      miso_level <= #(plant_miso_late ? 90.0 : 50.0)
                    spi_bit >= 16 && spi_bit < 48 ? read_value[47 - spi_bit] : 1'b0;
    end

  function automatic logic [31:0] register_value(input logic [6:0] address);
    case (address)
      REG_ID:      return CARD_ID;
      REG_VERSION: return {16'h0, 8'(NUM_SUBBANDS), 8'd3};
      REG_CONTROL: return {19'h0, 5'h0, registers[REG_CONTROL][7:0]};
      REG_STATUS:  return {27'h0, 4'hF, est_rx.locked};
      default:     return address >= 7'h10 && address <= 7'h1A ? counter_value[address]
                          : address <= 7'h0B ? registers[address] : 32'h0;
    endcase
  endfunction

endmodule
