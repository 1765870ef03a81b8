# Top-level testbench

The testbench drives `bfw_top` at its pins and checks every output against the
bit-exact model's case files. The estimate link is driven bit by bit: a
300 MHz DDR forwarded clock whose frequency drifts by a slow sine around a
fixed offset, the frame lane with `1100` in every word, and eight data lanes,
each with its own skew against the clock and a random edge jitter of ±25 ps.
The words come from the case's `est_link.hex` at their stated word cycles, idle
words otherwise, and the case's outages stop the clock, frame and data pairs
while the word count runs on. The board reference is an exact 25 MHz, and the
PHY's receive clock runs 50 ppm slow against it.

The project's IDDRX2F model (`sim/ecp5/IDDRX2F.v`) can add a sampling window:
a bit whose input changed within the window either side of its edge reads 0
or 1 at random. Each instance draws from its own generator, seeded from a run
seed and its instance name, so a run repeats exactly. The window is off unless
a case sets it with `at <word> window <ns>`, or the run is given
`+iddr_window_ps=<ps>` (and `+iddr_seed=<n>`) from the start. The cases that
set it use 0.394 ns, the data sheet's 0.344 ns and half of the receiver card's
100 ps of jitter, and so do the rx unit cases of `make unit-rx-skews`.

The weight link is received the same way the card sends it. Every lane is
sampled a quarter clock period after each edge of `wt_clk`, words are aligned
on the frame lane with a rising clock edge at their first bit, and each frame
is checked for sync, length, CRC and zero fields before it is matched by
(period, user, layer) against the model's expected frames, word for word.
RGMII frames leave and arrive with the clock centred in the data. The SPI host
runs mode 0 at 10 MHz and samples MISO on the rising edge, as a host does.

## Running

| Target | Case | Build | Notes |
|---|---|---|---|
| `make sim-short` | `ci_short` with `cases/ci_short.actions` | Verilator, 4 subbands, 2,400 ws cycles a period | the CI case |
| `make sim-short-4state` | the same | Icarus | adds the check for unknown control outputs |
| `make sim-full` | `full_period` | Verilator, 24 subbands, 60,000 | outside CI |
| `make sim-periods` | `three_periods` | Verilator, 24 subbands, 60,000 | outside CI |
| `make sim-directed` | every `cases/*.actions` but `ci_short` and the `full_` cases | as its `# build` line says | outside CI, `TB_PARALLEL` cases at a time (6) |
| `make sim-outages` | the `full_` cases | Verilator, 24 subbands, 60,000 | outside CI, the three outage kinds at full size |
| `make sim-drift` | `drift_return` with `tb_return_probe.sv` bound in | Verilator, 4 subbands, 9,600 | outside CI, the period counter's loads and every user's first fresh precoder after the return |
| `make sim-dense` | `dense_24` and `dense_26` with `tb_return_probe.sv` and `tb/unit/rx/tb_resync_probe.sv` bound in | Verilator, 24 and 26 subbands, 60,000 | outside CI, a full retrain in the densest traffic of the contract |
| `make tb-case-<name>` | one case of `cases/` | as its `# build` line says | writes `build/tb/logs/<name>.log` and `.out` |
| `make coverage` | all of the above | Verilator `--coverage-line` | line coverage of `rtl/`, 90 % required; a case that cannot be built or run to its end, or leaves no coverage data, fails it |
| `make sim-loopback` | `ci_short` | Verilator, card stand-in | drivers and monitors against each other |
| `make sim-selftest` | `ci_short` | Verilator, card stand-in | every check fails on its planted fault |
| `make sim-selftest-4state` | `ci_short` | Icarus, card stand-in | an unknown weight output fails the four-state check |

Builds are made from a snapshot of the committed `rtl/` and `sim/` in
`build/tb/snapshot/`, with `TB_JOBS` compile jobs (2 by default). The
Verilator builds of `mk/tb.mk` compile every generated file on its own
through ccache, whose cache is `build/ccache`, so a rebuild after a small
change, or a planted fault of `make mutants`, compiles only the files that
changed. `TB_OBJCACHE=` builds without ccache. Each run
prints one `PASS` or `FAIL` line per check and ends with
`N passed, M failed`. `run_case.py` writes the full log to `build/tb/logs/`
and fails the run as well when a case file or the build is missing, when the
simulation crashes or ends without its summary, or on a wall-clock time-out.
The simulation itself stops at `+timeout_us` (20 ms by default).
With `+latency_all` the latency of every measured user is listed as well.

A run follows the case's driving order. The card is reset, the test reads the
ID register from the first reg cycle after power-on reset and polls it until
the card answers, writes `registers.txt` and reads every value back, and waits
for `STATUS` bit 0 (estimate link up). The upload requests go out one at a
time, each after the reply to the one before, with a random pause of up to
3 µs between them. Then the estimate stream runs until every expected frame
has arrived or two periods after its last word, the counters are read, and
the steps after the stream run.

## Checks

| Check | Fails when |
|---|---|
| card answers, ID, VERSION | no ID within 60 µs of `card_reset_n` release, wrong identity |
| configuration registers read back | a register written from `registers.txt` reads otherwise |
| estimate link up | `STATUS` bit 0 not set within 1 ms of power-on |
| every upload request answered | a request without a reply within 100 µs |
| weight link alignment, frame clock, idle words | alignment lost outside a tx reset or tx PLL loss, a word without `1100` on the frame lane, a foreign word between frames, fewer than four idle words before a frame |
| weight frame CRC and reserved fields | a bad CRC, a rank other than 1 or 2, non-zero reserved bits |
| every expected frame, none outside the set, exactly one per (period, user, layer) | a missing, unexpected or repeated frame of the case's periods |
| weight frames match the model bit for bit, stale flags | any word differs, a stale flag differs |
| layer 0 before layer 1, increasing period order per user | a layer-1 frame first, a frame of an older period after a newer one |
| latency | more than 100 µs from the end of a user's last estimate word to the end of its layer-1 frame; the worst is printed |
| upload replies, reports, foreign frames, Ethernet line | a reply differs or is out of order, a report of the case's periods sent after the stream has started differs, repeats or is missing, a short gap or an error flag |
| counters after the last frame | a counter of `counters.txt` reads otherwise (`STALE_JOBS` and `TX_FRAMES` may be higher) |
| SPI MISO launch window, read data | MISO changes outside 47 to 67 ns after a rising SCK edge, seen at the pins through the assumed pad delays, an unknown bit, a non-zero turnaround byte |
| control outputs known after reset release | Icarus only: `wt_*`, `rgmii_tx*`, `phy_reset_n`, `host_irq_n`, or `spi_miso` while selected, unknown after the reset |
| `host_irq_n` released | asserted while no interrupt is enabled |
| first fresh precoder after an outage | none within 1 ms of the estimate link's return |
| frames sent by their stated stream words | a frame of a `sent_by` line not ended when the link reaches its word |
| frames placed at their idle gaps | a frame of a `gap` line that could not be moved, or whose sync word does not follow the frame before it after exactly its idle words |
| `PERIOD` as the stream starts | the register reads other than the `stream_period` line gives |
| no port takes a transfer while its domain is in reset | an estimate word or frame end stored by the estimate buffer, or a buffer descriptor, upload request, frame event, completion, reply or report taken, at an edge where the taking domain's reset net is asserted, the RGMII transmit pins or MISO driven while their domain is in reset, a weight-link pin changing while the tx edge clock is stopped, or unknown, or a weight-link pin not low while tx is in reset (checked one edge-clock cycle, 3.4 ns, after the reset net asserts, at every change after that and on the reference clock): from a tx PLL loss to the first edge of the returning edge clock any level is allowed, and in a reset that a PLL loss began the clock pair may carry up to two cycles in the first 7 ns each time the edge clock starts again, frame and data staying low. After any other source no edge is allowed |
| transfer placed in the first cycle after a release | a `first_cycle` access not on the pins in the first cycle of its domain after the reset net releases, or no frame or report waiting at the crossing when it opens again |
| outcome of the interface for a release | that access not carried out, or not refused, as the interface states |
| upload across a tx reset | a request of the upload not answered `OK`, or the tx reset not inside the upload |
| precoders after the commit | no stale and no fresh frame equal to the model after `bank_busy`'s commit |
| retrain inside a burst, fresh after it, 1 ms | the kept delays not dropped or the link not up again within the period's run of frames, a user whose frame starts after the link is up not fresh in that period, a user without a fresh precoder within 1 ms of the return |
| weight link through each tx reset | for every tx reset that tx runs into, bar a PLL loss: frame and data not low from a word boundary, the word before it not whole (idle, a sync word, the model's word of the frame, or the CRC word of a whole frame), fewer or more than six words of forwarded clock with frame and data low, a pin not low from the end of word 5 to the release (at every change and on the reference clock), a wt_clk edge after word 5, the edge-clock stop not 120 ns to one edge-clock cycle more after the reference edge that set the mute, or words 6 to the stop not 8 to 10 |
| weight frame cut by a tx reset or tx PLL loss at its word and bit | a `cut` action not placed. For a tx reset: no mute set at the planned reference edge, the mute not in the planned word and bit (or its first muted word not the planned word), the sequence above not as stated, or the cut frame sent later. For a PLL loss: the forwarded clock's last edge not in the planned word and bit (bit 1 for a stop in bit 0 or 1, bit 3 otherwise), no data in that word, or the cut frame sent later |
| weight link after each tx release | a word without `1100` on the frame lane from the first clock edge after the release, a first edge that is falling, or a first word that is not idle and is not the sync word of a frame taken whole with a good CRC and equal to the model (or after the case's periods), with more than `40 * NSB` idle words before it; a release that the mute of another tx reset follows before any frame (an all-low word once that mute is set) is checked up to the mute, and one that a PLL loss follows up to the stop |
| link up again and every user fresh within 1 ms of the return (`return_fresh`) | the estimate link not up after the case's last return, or a user without a fresh layer-1 precoder within 1 ms of it; each user's time is listed |

## Directed actions

A case's actions file adds link settings, timed events, steps and changed
expectations. Its first lines name the build (`# build 4-2400`: subband count
and ws cycles a period), where the case is defined elsewhere, the case
(`# case link_outage`), one of `tests/cases` or of the testbench's own, and
for a case longer than 20 ms its simulation time (`# timeout_us 40000`).
Definitions of the testbench's own cases lie beside their actions files as
JSON, and `make tb-cases` has the model write them into `build/tb/cases/`.

| Line | Meaning |
|---|---|
| `skew <lane> <ns>` | skew of lane 0 to 7 (data) or 8 (frame) against the clock |
| `drift <offset ppm> <ppm> <us>` | fixed frequency offset, sine amplitude and period |
| `outage_mode lanes_dead` | the case's outages keep the clock and drive every lane low |
| `spi_stall <bit> <ns>` | SCK held low after that bit of every counter read |
| `at <word> reset <domain>` | `CONTROL` reset of rx, coef, ws, tx or eth, timed so that the write ends at that stream word |
| `at <word> clock_stop <words>`, `at <word> lanes_dead <words>` | the estimate clock stopped, or every lane low with the clock running |
| `at <word> tx_pll_unlock <us>` | the tx PLL model's lock taken away |
| `at <word> reset tx cut <frame word> [<bit>]` | after that stream word, a `CONTROL` reset of tx whose mute meets a frame on the pins: the reference edge that sets the mute in that bit of that word or of the five after it, in a word with data, or, when no bit is given, the first muted word on that word (at least one earlier tx reset in the case to time it by, and for the second form one whose mute was seen) |
| `at <word> tx_pll_unlock <us> cut <frame word> <bit>` | after that stream word, the lock taken away a quarter bit into that bit of that word of the next frame with data there |
| `at <word> first_cycle rx <period> <user>`, `at <word> first_cycle coef <period> <user>` | a `CONTROL` reset timed like `reset`, and that frame moved so that its sync word is on the pins in the first cycle of the domain after the release |
| `at <word> first_cycle tx` | a tx reset whose release should meet a weight frame at the crossing |
| `at <word> first_cycle eth_tx` | an eth reset timed to be in force when the next period's report is made |
| `at <word> retrain <period>` | the frame lane held low until the receiver drops its kept delays, at most 3,000 words, then the retrain watched through that period's frames |
| `at <word> skews <ns>,...` | all nine skews at once, data lanes 0 to 7 and then the frame lane, comma-separated |
| `at <word> window <ns>` | the IDDRX2F model's sampling window, either side of the edge (Verilator builds only, since Icarus cannot reach the model's package from the testbench) |
| `at <word> step <step>` | a step during the stream |
| `before <step>`, `after <step>` | a step before or after the stream |
| `either <period> <user>` | the fresh frames or stale stand-ins made from the period before are accepted |
| `stale <period> <user>` | only the stale stand-ins are accepted |
| `absent <period> <user>` | no frame may arrive |
| `may_miss <period> <user>` | the frames may be absent |
| `sent_by <period> <user> <word>` | both frames must have ended when the link reaches that word |
| `gap <period> <user> <words>` | that frame moved before the stream starts, so that its sync word follows the CRC word of the frame before it after that many idle words (0 or more) |
| `stream_period <period>` | `PERIOD` read just before the stream starts must give that period |
| `return_fresh` | the checks of link-up and every user's first fresh precoder after the last return |
| `counter <name> <value>`, `<low> <high>` or `skip` | a changed expectation of a counter |

The steps are `spi_sweep` (every register address read at 10 MHz, and a
counter read while its domain is held in reset by a stopped RGMII receive
clock), `bank_busy` (an open of the referenced bank answered `BUSY`, then a
whole upload into the other bank), `upload_abort_eth` and `upload_abort_ws`
(an upload cut by that reset, later requests answered `NOT_OPEN`, then a clean
upload of a newer generation), `upload_tx_reset` (a whole upload with a tx
reset among its writes), and `first_cycle_eth` and `first_cycle_ws` (a request
in the first cycle after that reset).

Some outcomes follow from the specification without the model. A tx reset or
tx PLL loss allows a cut frame and makes the frames of users whose estimates
end near it optional, a layer-1 frame without its layer 0 among them. A ws reset makes the frames and reports of its period and the one before
optional and its counters unchecked, since they count as done. Where a
directed event leaves a user's job to timing (`either`, `stale`, `absent`), that user's
status byte in the period's report is not compared. An rx
reset restarts the rx counters, so only frames that start after it are
counted, and it counts as a link loss. Ethernet and tx counters are not checked after a reset of their
domain.

| Case | Covers |
|---|---|
| `ci_short` | upload with a repeated write, bad CRCs, stale and absent users, reports, an rx reset mid-frame, tx and coef resets in traffic, host stalls, every register, requests at the end of an eth and a ws reset, a read from the first reg cycle after power-on, the idle link after the stream, whose silence must start an outage in time for every user of the second period after the case to go stale within that period |
| `skew_bound` | data lanes at the assumed ±1.0 ns of skew against the frame lane, ±100 ppm drift |
| `outage_burst` | 1.3 periods without the estimate clock, frames back to back within the arrival contract: stale precoders once per (period, user, layer), then fresh ones, within 1 ms |
| `link_dead` | the outage of `outage_burst` with the clock running and every lane low |
| `link_outage` | a whole period without the estimate clock, with users 62.5 µs apart, outside the arrival contract: the users whose deadlines pass before the first frame after the return go stale although their frames arrive whole |
| `clock_drops` | the estimate clock dropped mid-frame seven times, then every user fresh again; each period's frames come back to back, so every frame ends in its user's slot |
| `bank_busy`, `bank_busy_26` | a header bit error, an open of the referenced bank refused, then an upload of the other bank during traffic, with frames of a stale user and of fresh users after its commit |
| `tx_pll_loss` | the tx PLL lock lost for 20 µs in traffic, the weight link back within 1 ms, retained state intact |
| `upload_resets`, `upload_resets_26` | an upload cut by an eth reset and one cut by a ws reset, each followed by a clean upload, and an upload across a tx reset |
| `reset_boundaries`, `reset_boundaries_26` | a transfer in the first cycle after the rx, coef, tx, eth and ws resets and after power-on reset of reg, timed on the reset nets |
| `burst_retrain_26` | 22 frames four idle words apart in each period, the kept delays dropped and the lanes trained again inside one of those runs |
| `domain_resets` | rx, coef, tx, ws and eth each reset alone in traffic, one period apart |
| `full_clock_stop` | full size, 32 users: the estimate clock stopped for 1.26 periods |
| `full_lanes_dead` | the same outage with the clock running and every lane low |
| `full_tx_pll` | full size, 32 users: the tx PLL lock lost for 600 µs, more than a period |
| `drift_return` | 4 subbands, 9,600-cycle period: the estimate clock 200 ppm slow against the counter and stopped for 200 periods, so the counter returns 4 % of a period early and the first good event after the return sets its phase, then a silence outage with the counter in step whose last event sets the phase late |
| `dense_24`, `dense_26` | full size: the return 108.1 µs (74.6 µs) into a period of the densest traffic of the contract, users 9 (6) to 31 without coefficients before it, every user's next frame as late as the contract allows |
| `spread_return_26` | the return of `dense_26` with the data lanes UI/8 apart over the assumed ±1.0 ns and the sampling window on, both from the clock stop, so every lane trains again on them; the link up and every user fresh within 1 ms of the return |
| `cluster_return_26` | the same with six data lanes on one skew and two half a UI away |
| `tx_reset_cut_26` | 26 subbands, a tx reset between frames that times the rest, then tx resets whose mute is set in bit 0 and in bit 3 of a weight word from word 700 on, and one whose first muted word is the CRC word |
| `tx_pll_cut_26` | the same case with 20 µs tx PLL losses in bit 0 and in bit 2 of word 400 and in bit 1 of the CRC word |
| `idle_gaps`, `idle_gaps_26` | frames whose sync word follows the CRC word of the frame before after no idle word (users 1 and 2, 0 and 1, 2 and 3, in two periods) and after one, two and three, each received, computed from its own estimates and equal to the model |
| `power_on_period_0`, `power_on_period_65535` | 4 subbands, 60,000-cycle period: the stream starts while the counter is still in period 0 after power-on, with frames of period 0 or 65535, the counter's period and the one before, which the resync after power-on must serve and report |

In the 2,400-cycle build a frame is longer than a slot, so it always ends
after its user's outage deadline, and the frame that ends an outage can find
its user already stale. `ci_short` therefore checks the silence outage only
after its stream, where no frame follows.

## Reset boundaries

The testbench watches each domain's reset net (`card.domain_rst`), the holds
in `bfw_resets` and the domain clocks by hierarchical reference. The release
edge is the domain clock edge after which the reset net reads low, and the
first cycle after the release is the clock period that follows it. A
`CONTROL` reset holds its domain for 16 reference cycles, and the bridge lets
go on the third domain edge after that, so the release is predicted as soon
as the reset asserts. An estimate frame is then moved in the stream so that
its sync word is on the pins during the first cycle, since a word starts at
an edge of the forwarded clock. A ws request is sent so that its last byte is
clocked in during the first ws cycle, and a try that misses it is repeated
with a newer generation. The eth rx request starts after the release edge, so
its first byte is clocked in at the end of the first cycle, and the reg read
drops its chip select at the release edge, which reaches the card 2.5 ns
later. The tx and eth tx releases are seen at their crossings.

| Release | Access | Outcome checked |
|---|---|---|
| reg, power-on | SPI read of `ID` | answered |
| rx | sync word of a frame | frame lost, its user stale |
| coef | sync word of a frame | no slot, frame dropped, its user stale at once, `RX_DROPPED` 1 |
| ws | last byte of an upload open | answered `OK` |
| eth rx | first byte of an upload open | answered `OK` |
| tx | the lanes' frame at the weight crossing's first open cycle | a frame begun before it discarded, the next whole frame sent |
| eth tx | a report made while eth is in reset | held, taken by the crossing in its first open cycle, on the line no sooner than 12 byte times after the release |

Plusargs show that these checks can fail. `+boundary_shift=<n>` moves
every placed access by n cycles of its domain, `+boundary_expect_wrong`
expects the opposite of every outcome, `+plant_late_reset_ns=<ns>` makes
the in-reset check count each domain as in reset for that long after its
release, `+plant_wt_toggle` flips `wt_data[0]` for 100 ns once the tx edge
clock has been stopped for 2 µs after tx first ran, as in a tx PLL loss, and
`+plant_wt_high=<pin>` sets one weight-link pin as the check sees it (13
`wt_clk`, 12 `wt_frame`, 11 to 0 `wt_data`) for a word 100 ns (or
`+plant_wt_delay_ns=<ns>`) after the edge clock first returns in the first
tx reset after tx first ran, and
`+plant_wt_early=<pin>` does so 10 ns after that reset asserts. `+plant_mute=<kind>` changes the pins as the
mute and release checks see them: `frame` sets the frame lane in the first bit of each mute's word 0, `clock`
adds a clock pulse in word 8 of each mute, `lead` records each mute two reference cycles late, as a lead of one
cycle would put it, and `sync` puts a sync word on the lanes 30 words after each tx release.
`+wt_frame_times` lists every weight frame's sync word time at the pins.

## Loopback and planted faults

`tb_card_stub.sv` stands in for the card with the same ports. It decodes the
estimate link with the lane skews taken from the driver, sends the expected
weight frames of each (period, user) 3 µs after its estimate frame, replies to
each request with the next expected reply, sends each period's report after
its last frame, and answers SPI reads from a register model. The loopback run
passes every check. `make sim-selftest` then runs it with one fault at a time
and requires each to fail its own check: a dropped, repeated, late, swapped or
corrupted weight frame, a dropped report and a late MISO from the stand-in,
and a flipped weight bit, a frame missing from or added to the expected set, a
flipped stale flag, a flipped reply byte and a changed counter in copies of
the expected files, as well as a missing case and a time-out.

## Limits

Reports are matched only from the start of the stream. Before it the card
already reports the periods of its free-running counter, whose numbers can
equal the case's.

The stand-in does not model resets, so the actions and the reset-boundary
checks are only run against the RTL. Yosys's netlist keeps none of the nets
that the boundary watchers read, so `make sim-netlist` builds the testbench
with `TB_NETLIST` and leaves them out, as its log says. There a `first_cycle`
action fails, and the `first_cycle_eth` and `first_cycle_ws` steps send their
request once `CONTROL` shows the reset over and check only the answer. Every
other build is an RTL build. The tx and eth tx boundaries are found
rather than placed. The case's action word is chosen so that the release
meets a weight frame or a report, and a change in the RTL's timing can move
it off, which the placement check then reports. Verilator is two-state, so
unknown outputs are looked for in the Icarus run only.
