`timescale 1ns / 1ps
// Self-checking top-level testbench: one model case at the pins

// Only the RTL builds reach the nets inside the card. The netlist build
// defines TB_NETLIST and the stand-in TB_LOOPBACK, and every other build is
// an RTL build, so a missing define cannot drop the reset-boundary watchers.
`ifndef TB_NETLIST
`ifndef TB_LOOPBACK
`define TB_RTL
`endif
`endif

module tb_top;

  import tb_pkg::*;

  parameter int NUM_SUBBANDS  = 4;
  parameter int PERIOD_CYCLES = 2400;

  // ---------------------------------------------------------------- pins

  logic        ref_clk_25   = 1'b0;
  logic        card_reset_n = 1'b0;
  wire         est_clk, est_frame;
  wire  [7:0]  est_data;
  wire         wt_clk, wt_frame;
  wire  [11:0] wt_data;
  wire         rgmii_rxc, rgmii_rx_ctl;
  wire  [3:0]  rgmii_rxd;
  wire         rgmii_txc, rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  wire         phy_reset_n;
  wire         spi_sck, spi_cs_n, spi_mosi, spi_miso;
  wire         host_irq_n;

  // board reference, 25 MHz
  always #20.0 ref_clk_25 = !ref_clk_25;

`ifdef TB_LOOPBACK
  tb_card_stub #(
`else
  bfw_top #(
`endif
    .NUM_SUBBANDS (NUM_SUBBANDS),
    .PERIOD_CYCLES(PERIOD_CYCLES)
  ) card (
    .ref_clk_25, .card_reset_n,
    .est_clk, .est_frame, .est_data,
    .wt_clk, .wt_frame, .wt_data,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_reset_n,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .host_irq_n
  );

  tb_est_link est_link (.est_clk, .est_frame, .est_data);

  tb_wt_link #(.NUM_SUBBANDS(NUM_SUBBANDS)) wt_link (.wt_clk, .wt_frame, .wt_data);

  tb_rgmii_source #(.CLOCK_DELAY_NS(2.0)) phy_rx (.clk(rgmii_rxc), .ctl(rgmii_rx_ctl), .data(rgmii_rxd));

  tb_rgmii_sink phy_tx (.clk(rgmii_txc), .ctl(rgmii_tx_ctl), .data(rgmii_txd));

  tb_spi_master host (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  // ---------------------------------------------------------------- case

  string  case_dir;
  string  case_name;
  int     num_subbands, num_users, num_periods, first_period;
  int     period_words, period_ws_cycles, est_words, est_frame_words, wt_frame_words;
  int     wt_frames, eth_rx_frames, eth_tx_frames, recovery_words;
  longint mac_addr, host_mac, report_dst;

  function automatic bit read_case();
    int fd;
    string key, value;

    fd = $fopen({case_dir, "/case.txt"}, "r");
    if (fd == 0)
      return 1'b0;
    num_subbands = -1;
    while ($fscanf(fd, "%s = %s\n", key, value) == 2) begin
      if (key == "name")
        case_name = value;
      else if (key == "num_subbands")
        num_subbands = value.atoi();
      else if (key == "num_users")
        num_users = value.atoi();
      else if (key == "num_periods")
        num_periods = value.atoi();
      else if (key == "first_period")
        first_period = value.atoi();
      else if (key == "period_words")
        period_words = value.atoi();
      else if (key == "period_ws_cycles")
        period_ws_cycles = value.atoi();
      else if (key == "est_words")
        est_words = value.atoi();
      else if (key == "est_frame_words")
        est_frame_words = value.atoi();
      else if (key == "wt_frame_words")
        wt_frame_words = value.atoi();
      else if (key == "wt_frames")
        wt_frames = value.atoi();
      else if (key == "eth_rx_frames")
        eth_rx_frames = value.atoi();
      else if (key == "eth_tx_frames")
        eth_tx_frames = value.atoi();
      else if (key == "recovery_words")
        recovery_words = value.atoi();
      else if (key == "mac_addr")
        void'($sscanf(value, "%h", mac_addr));
      else if (key == "host_mac")
        void'($sscanf(value, "%h", host_mac));
      else if (key == "report_dst")
        void'($sscanf(value, "%h", report_dst));
    end
    $fclose(fd);
    return num_subbands > 0;
  endfunction

  string stand_in_dir;

  function automatic int wt_frames_clean(input string dir);
    int fd, count;
    string key, value;

    count = wt_frames;
    fd = $fopen({dir, "/case.txt"}, "r");
    if (fd == 0)
      return count;
    while ($fscanf(fd, "%s = %s\n", key, value) == 2)
      if (key == "wt_frames")
        count = value.atoi();
    $fclose(fd);
    return count;
  endfunction

  // upload requests
  logic [7:0] eth_rx_bytes [ETH_BYTES_MAX];
  int         request_offset [ETH_FRAMES_MAX];
  int         request_length [ETH_FRAMES_MAX];

  function automatic bit read_requests();
    int fd, offset, size, total;
    string kind;

    fd = $fopen({case_dir, "/eth_rx.txt"}, "r");
    if (fd == 0)
      return 1'b0;
    total = 0;
    for (int i = 0; i < eth_rx_frames; i++) begin
      if ($fscanf(fd, "%d %d %s\n", offset, size, kind) != 3)
        return 1'b0;
      request_offset[i] = offset;
      request_length[i] = size;
      total = offset + size;
    end
    $fclose(fd);
    if (total > ETH_BYTES_MAX)
      return 1'b0;
    if (total > 0)
      $readmemh({case_dir, "/eth_rx.hex"}, eth_rx_bytes, 0, total - 1);
    return 1'b1;
  endfunction

  // expected counters
  string  counter_names  [16];
  longint counter_values [16];
  int     counters = 0;

  function automatic bit read_counters();
    int fd;
    string name;
    longint value;

    fd = $fopen({case_dir, "/counters.txt"}, "r");
    if (fd == 0)
      return 1'b0;
    counters = 0;
    while (counters < 16 && $fscanf(fd, "%s %d\n", name, value) == 2) begin
      counter_names[counters]  = name;
      counter_values[counters] = value;
      counters++;
    end
    $fclose(fd);
    return counters > 0;
  endfunction

  function automatic int counter_address(input string name);
    if (name == "RX_GOOD")
      return 'h10;
    else if (name == "RX_CRC_ERR")
      return 'h11;
    else if (name == "RX_DROPPED")
      return 'h12;
    else if (name == "LINK_LOSS")
      return 'h13;
    else if (name == "FRESH_JOBS")
      return 'h14;
    else if (name == "STALE_JOBS")
      return 'h15;
    else if (name == "STALE_DROPPED")
      return 'h16;
    else if (name == "TX_FRAMES")
      return 'h17;
    else if (name == "ETH_RX")
      return 'h18;
    else if (name == "ETH_RX_ERR")
      return 'h19;
    else if (name == "UPLOAD_REFUSED")
      return 'h1A;
    else
      return -1;
  endfunction

  `include "tb_actions.svh"
  `include "tb_boundary.svh"

  // ---------------------------------------------------------------- registers

  task automatic reg_write(input logic [6:0] address, input logic [31:0] value);
    if (address == REG_CONTROL)
      control_value = value & 32'hFFFF_E0FF;
    spi_write(address, value);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [31:0] value);
    spi_read(address, value);
  endtask

  // ---------------------------------------------------------------- timing

  realtime reset_release = 0.0;
  realtime xcheck_from   = 1.0e12;
  real     timeout_us    = 20_000.0;
  bit      finished      = 1'b0;

  initial begin : watchdog
    if ($value$plusargs("timeout_us=%f", timeout_us))
      ;
    #(timeout_us * 1000.0);
    check("run finished before the time-out", 1'b0, $sformatf("stopped at %0.1f us", timeout_us));
    finish_run();
  end

  // ---------------------------------------------------------------- unknown outputs

  int unknown_events = 0;
  logic [21:0] control_outputs;

  assign control_outputs = {wt_clk, wt_frame, wt_data, rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_reset_n,
                            host_irq_n};

  // Only a four-state simulator can see an unknown output, so the check is
  // made in the Icarus run. MISO is checked only while the host selects the
  // card, since it floats otherwise.
`ifndef VERILATOR
  initial forever @(control_outputs or spi_miso or spi_sck)
    if ($realtime >= xcheck_from
        && ((^(control_outputs) === 1'bx) || (spi_cs_n === 1'b0 && (^(spi_miso) === 1'bx)))) begin
      unknown_events++;
      if (unknown_events <= 4)
        note($sformatf("unknown output: wt %b %b %03h, rgmii %b %h, phy_reset_n %b, irq %b, miso %b",
                       wt_clk, wt_frame, wt_data, rgmii_tx_ctl, rgmii_txd, phy_reset_n, host_irq_n,
                       spi_miso));
    end
`endif

  always @(est_link.word_done)
    phy_tx.stream_word = est_link.streaming ? est_link.word_index : -1;

  // ---------------------------------------------------------------- phy reset and interrupt

  realtime phy_release = 0.0;
  int      irq_events  = 0;

  initial forever @(phy_reset_n)
    if (phy_reset_n === 1'b1 && phy_release == 0.0)
      phy_release = $realtime;

  initial forever @(host_irq_n)
    if (host_irq_n === 1'b0 && !irq_expected)
      irq_events++;

  // ---------------------------------------------------------------- sequence

  initial begin : sequence_main
    int seed;

    if (!$value$plusargs("case=%s", case_dir)) begin
      check("case files", 1'b0, "no +case=<dir> given");
      finish_run();
    end
    if (!read_case()) begin
      check("case files", 1'b0, {"cannot read ", case_dir, "/case.txt"});
      finish_run();
    end
    if (num_subbands != NUM_SUBBANDS || period_ws_cycles != PERIOD_CYCLES) begin
      check("case files", 1'b0, $sformatf("case has %0d subbands and %0d ws cycles a period, the build %0d and %0d",
                                          num_subbands, period_ws_cycles, NUM_SUBBANDS, PERIOD_CYCLES));
      finish_run();
    end
    if (!est_link.load(case_dir, est_words, est_frame_words)
        || !wt_link.load(case_dir, wt_frames, first_period, num_periods)
        || !phy_tx.load(case_dir, eth_tx_frames, first_period, num_periods)
        || !read_requests() || !read_counters()) begin
      check("case files", 1'b0, {"missing or short files in ", case_dir});
      finish_run();
    end
`ifdef TB_LOOPBACK
    // A planted fault in the expected files must not reach the stand-in.
    stand_in_dir = case_dir;
    if ($value$plusargs("stand_in_case=%s", stand_in_dir))
      ;
    if (!card.load(stand_in_dir, wt_frames_clean(stand_in_dir), first_period, num_periods, eth_tx_frames)) begin
      check("case files", 1'b0, {"the card stand-in cannot read ", case_dir});
      finish_run();
    end
`endif
    check("case files", 1'b1, $sformatf("%s: %0d subbands, %0d users, %0d periods, %0d weight frames, %0d requests",
                                        case_name, num_subbands, num_users, num_periods, wt_frames,
                                        eth_rx_frames));
    if (!load_actions()) begin
      check("directed actions", 1'b0, "cannot read the actions file");
      finish_run();
    end

    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));
    configure_links(seed);

    power_on();
    configure_card();
    run_uploads();
    before_stream();
    run_stream();
    check_counters();
    after_stream();
    finish_run();
  end

  // Lane skews, drift and the PHY clock offset. Skews are drawn within the
  // specification's assumed ±250 ps of card and board skew unless the actions
  // set their own.
  task automatic configure_links(input int seed);
    for (int i = 0; i < 9; i++)
      est_link.skew_ns[i] = real'($urandom_range(500)) / 1000.0 - 0.25;
    est_link.offset_ppm      = 20.0;
    est_link.drift_ppm       = 80.0;
    est_link.drift_period_ns = 60_000.0 + real'($urandom_range(40_000));
    phy_rx.offset_ppm        = -50.0;
    configure_link_actions();
`ifdef TB_LOOPBACK
    for (int i = 0; i < 9; i++)
      card.lane_skew_ns[i] = est_link.skew_ns[i];
    configure_stub();
`endif
    $display("estimate link: skew %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f, frame %0.3f ns, drift %0.0f +- %0.0f ppm over %0.0f us",
             est_link.skew_ns[0], est_link.skew_ns[1], est_link.skew_ns[2], est_link.skew_ns[3],
             est_link.skew_ns[4], est_link.skew_ns[5], est_link.skew_ns[6], est_link.skew_ns[7],
             est_link.skew_ns[8], est_link.offset_ppm, est_link.drift_ppm, est_link.drift_period_ns / 1000.0);
  endtask

  // Power-on: card reset, the card answering over SPI, identity and status.
  task automatic power_on();
    logic [31:0] value;
    realtime limit, answered, started;

    card_reset_n = 1'b0;
    #(1_000.0);
    card_reset_n  = 1'b1;
    reset_release = $realtime;
    xcheck_from   = reset_release + 60_000.0;
    phy_tx.check_from = xcheck_from;

`ifdef TB_RTL
    // A read whose chip select reaches the card in the first reg cycle after
    // power-on reset. The host's select falls at the release edge and the
    // pad delay puts it inside the cycle that follows.
    while (reset_fall[REG_DOMAIN] == 0.0 && $realtime < reset_release + 12_000_000.0)
      #(2.0);
    repeat (boundary_shift) @(posedge card.reg_clk);
    started = $realtime;
    reg_read(REG_ID, value);
    boundary_result("reg release, chip select of a read",
                    host.last_select + 2.5 > reset_fall[REG_DOMAIN]
                    && host.last_select + 2.5 <= reset_fall[REG_DOMAIN] + clock_period[REG_DOMAIN] + 0.01,
                    value == CARD_ID,
                    $sformatf("select at the card %0.2f ns after the release edge, %0.1f us after card_reset_n, ID %08h",
                              host.last_select + 2.5 - reset_fall[REG_DOMAIN], (started - reset_release) / 1000.0,
                              value));
`endif

    // Power-on reset is 1,024 reference cycles and the reg domain waits 10 us
    // of steady PLL lock, so the card must answer 60 us after the release. We
    // poll on for 1 ms, so a late card still gets the rest of the run.
    limit    = reset_release + 1_000_000.0;
    answered = 0.0;
    while ($realtime < limit && answered == 0.0) begin
      started = $realtime;
      reg_read(REG_ID, value);
      if (value == CARD_ID)
        answered = started;
      else
        #(2_000.0);
    end
    check("card answers over SPI within 60 us of card_reset_n release",
          answered > 0.0 && answered - reset_release <= 60_000.0,
          $sformatf("ID read after %0.1f us (0: never)", answered > 0.0 ? (answered - reset_release) / 1000.0 : 0.0));
    check("phy_reset_n low during power-on reset", phy_release == 0.0 || phy_release > reset_release + 40_000.0,
          $sformatf("released %0.1f us after card_reset_n (0: still low)",
                    phy_release > 0.0 ? (phy_release - reset_release) / 1000.0 : 0.0));
    host.clear_counts();

    reg_read(REG_ID, value);
    check("ID register", value == CARD_ID, $sformatf("%08h", value));
    reg_read(REG_VERSION, value);
    check("VERSION register", value[15:8] == NUM_SUBBANDS && value[7:0] == 8'd3, $sformatf("%08h", value));
  endtask

  // Register writes of the case, read back, and the estimate link up.
  task automatic configure_card();
    int fd, count, errors, writes;
    logic [31:0] address, value, back;
    realtime start;

    fd = $fopen({case_dir, "/registers.txt"}, "r");
    errors = 0;
    writes = 0;
    if (fd != 0) begin
      while ($fscanf(fd, "%h %h\n", address, value) == 2) begin
        reg_write(address[6:0], value);
        reg_read(address[6:0], back);
        writes++;
        if (address[6:0] == REG_CONTROL)
          value[12:8] = 5'h0;
        if (back != value) begin
          errors++;
          note($sformatf("register %02h reads %08h after writing %08h", address, back, value));
        end
      end
      $fclose(fd);
    end
    check("configuration registers read back", fd != 0 && errors == 0,
          $sformatf("%0d writes, %0d differ", writes, errors));

    start = $realtime;
    value = '0;
    while (!value[0] && $realtime - reset_release < 1_000_000.0) begin
      #(5_000.0);
      reg_read(REG_STATUS, value);
    end
    check("estimate link up within 1 ms of power-on", value[0],
          $sformatf("STATUS %08h, %0.1f us after card_reset_n", value, ($realtime - reset_release) / 1000.0));
  endtask

  // Upload requests, each after the reply to the one before. Every reply
  // must come within 100 us, and a random pause of up to 3 us between
  // requests stands for a host stall. After three requests in a row without
  // a reply the rest are counted as unanswered without being sent, so a card
  // without a working upload path does not hold up the run.
  task automatic run_uploads();
    int late, silent, replies_before;
    realtime sent, worst;

    late   = 0;
    silent = 0;
    worst  = 0.0;
    for (int i = 0; i < eth_rx_frames; i++) begin
      if (silent >= 3) begin
        late++;
        continue;
      end
      for (int b = 0; b < request_length[i]; b++)
        phy_rx.frame[b] = eth_rx_bytes[request_offset[i] + b];
      #(real'($urandom_range(3_000)));
      replies_before = phy_tx.replies_seen;
      phy_rx.send(request_length[i]);
      sent = $realtime;
      wait_reply(replies_before + 1, 100_000.0);
      if (phy_tx.replies_seen == replies_before) begin
        late++;
        silent++;
        note($sformatf("no reply to request %0d within 100 us", i));
      end else begin
        silent = 0;
        if ($realtime - sent > worst)
          worst = $realtime - sent;
      end
    end
    check("every upload request answered within 100 us", late == 0,
          $sformatf("%0d requests, %0d unanswered, slowest reply %0.1f us", eth_rx_frames, late, worst / 1000.0));
  endtask

  task automatic wait_reply(input int count, input real limit_ns);
    realtime start;
    start = $realtime;
    while (phy_tx.replies_seen < count && $realtime - start < limit_ns)
      #(100.0);
  endtask

  // The estimate stream of the case, until every expected weight frame has
  // arrived or two periods after its last word.
  realtime stream_end = 0.0;

  task automatic run_stream();
    realtime word_ns, limit;

    est_link.start_stream();
    phy_tx.reports_from = $realtime;
    phy_tx.period_words = period_words;
    fork
      run_actions();
    join_none
    word_ns = 20.0 / 3.0;
    while (est_link.word_index < est_words)
      @(est_link.word_done);
    stream_end = $realtime;
    limit = $realtime + 2.0 * period_words * word_ns;
    while (($realtime < limit && wt_link.missing_frames() > 0) || actions_done < action_count)
      #(1_000.0);
    // a little more for stragglers and duplicates
    #(20_000.0);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    int errors, address;
    bit ok;
    string name, expectation;

    // a host stall in the middle of each read
    host.stall_bit = stall_bit;
    host.stall_ns  = stall_ns;
    errors = 0;
    for (int i = 0; i < counters; i++) begin
      name    = counter_names[i];
      address = counter_address(name);
      if (address < 0) begin
        errors++;
        note({"unknown counter ", name});
        continue;
      end
      reg_read(address[6:0], value);
      counter_expected(name, value, counter_values[i], ok, expectation);
      if (!ok) begin
        errors++;
        note($sformatf("%s reads %0d, expected %s", name, value, expectation));
      end
    end
    host.stall_bit = -1;
    check("counters after the last frame", counters > 0 && errors == 0,
          $sformatf("%0d counters, %0d differ, host stall %0d ns after bit %0d", counters, errors,
                    stall_bit >= 0 ? int'(stall_ns) : 0, stall_bit));
  endtask

  // ---------------------------------------------------------------- latency

  // A stale stand-in received where the fresh frame was also accepted has no
  // latency of its own.
  function automatic bit stand_in_received(input int period, input int user);
    for (int f = 0; f < wt_link.log_frames; f++)
      if (wt_link.log_good[f] && wt_link.log_stale[f] != 0 && wt_link.log_period[f] == period
          && wt_link.log_user[f] == user && wt_link.log_layer[f] == 1)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_latency();
    real worst, latency;
    int measured, over, frame, worst_user, worst_period;
    bit listed;

    listed   = $test$plusargs("latency_all");
    worst    = 0.0;
    measured = 0;
    over     = 0;
    worst_user   = -1;
    worst_period = -1;
    for (int i = 0; i < wt_link.exp_frames; i++) begin
      if (wt_link.exp_layer[i] != 1 || wt_link.exp_stale[i] != 0 || wt_link.got_count[i] == 0
          || stand_in_received(wt_link.exp_period[i], wt_link.exp_user[i]))
        continue;
      frame = -1;
      for (int f = 0; f < est_link.frames; f++)
        if (est_link.frame_period[f] == wt_link.exp_period[i] && est_link.frame_user[f] == wt_link.exp_user[i]
            && est_link.frame_kind[f] == "good")
          frame = f;
      if (frame < 0 || est_link.frame_end_time[frame] == 0.0)
        continue;
      latency = (wt_link.got_end[i] - est_link.frame_end_time[frame]) / 1000.0;
      measured++;
      if (listed)
        $display("  latency period %0d user %0d: %0.2f us", wt_link.exp_period[i], wt_link.exp_user[i], latency);
      if (latency > 100.0) begin
        over++;
        note($sformatf("period %0d user %0d: %0.2f us from the last estimate to the last weight",
                       wt_link.exp_period[i], wt_link.exp_user[i], latency));
      end
      if (latency > worst) begin
        worst        = latency;
        worst_user   = wt_link.exp_user[i];
        worst_period = wt_link.exp_period[i];
      end
    end
    check("latency from the last estimate bit to the last layer-1 weight bit within 100 us",
          measured > 0 && over == 0,
          $sformatf("%0d users measured, worst %0.2f us (period %0d user %0d), %0d over", measured, worst,
                    worst_period, worst_user, over));
  endtask

  // Time from each return of the estimate link to the next fresh weight
  // frame, against the 1 ms of the requirements.
  task automatic check_recovery();
    realtime first, worst;
    int late;

    worst = 0.0;
    late  = 0;
    for (int i = 0; i < est_link.outages; i++) begin
      first = 0.0;
      for (int f = 0; f < wt_link.log_frames; f++)
        if (wt_link.log_stale[f] == 0 && wt_link.log_end[f] > est_link.outage_return[i] && first == 0.0)
          first = wt_link.log_end[f];
      if (est_link.outage_return[i] == 0.0 || first == 0.0 || first - est_link.outage_return[i] > 1.0e6)
        late++;
      else if (first - est_link.outage_return[i] > worst)
        worst = first - est_link.outage_return[i];
    end
    check("first fresh precoder within 1 ms of the estimate link's return", late == 0,
          $sformatf("%0d outages, %0d without a fresh frame within 1 ms, slowest %0.1f us", est_link.outages,
                    late, worst / 1000.0));
  endtask

  // ---------------------------------------------------------------- end

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (case_dir != "" && wt_link.exp_frames > 0) begin
      wt_link.report();
      check_latency();
      phy_tx.report();
      host.report();
`ifndef VERILATOR
      check("control outputs known after reset release", xcheck_from < $realtime && unknown_events == 0,
            $sformatf("%0d unknown events from %0.1f us on", unknown_events, xcheck_from / 1000.0));
`endif
      check("host_irq_n released while no interrupt is enabled", irq_events == 0,
            $sformatf("%0d unexpected assertions", irq_events));
      if (est_link.outages > 0)
        check_recovery();
      report_actions();
      report_boundaries();
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
