# Test cases

Each JSON file here defines one case. `make cases` runs the bit-exact model on
every definition and writes the inputs and expected outputs into
`build/cases/<name>/`. The written files are not committed. A definition's
`kind` selects the writer: `scenario` for a system case at the ports, and
`unit_coef` or `unit_ws` for per-step vectors of one unit.

Every `.hex` file holds one value a line in upper-case hex with a fixed number
of digits, ceil(bits / 4), so `$readmemh` reads it into an array of that
width. Signed values are two's complement in their own width, and the
testbench sign-extends them. A `.txt` file holds one record a line with
fields separated by spaces, and `case.txt` holds `key = value` lines.

## System cases

| Case | Subbands | Users | Periods | What it checks |
|---|---|---|---|---|
| `ci_short` | 4 | 4 | 3 of 20 us | upload, one bad CRC making a user stale, a user without good coefficients sending nothing, reports |
| `full_period` | 24 | 32 | 1 | a full period with two beam sets in both banks |
| `three_periods` | 24 | 32 | 3 | nominal cadence, one fresh precoder per (period, user, layer) and none stale |
| `link_outage` | 4 | 8 | 5 of 0.5 ms | estimate clock stopped mid-frame for 1.3 periods, stale precoders through the outage, fresh ones after it |
| `burst_24` | 24 | 32 | 3 | frames at the fastest spacing the arrival contract allows (25 back to back, then one job time apart), a burst across a period start behind a stale job, period starts 501 and 499 us apart, latency against 100 us |
| `burst_26` | 26 | 32 | 3 | the same at 26 subbands (22 back to back) |
| `period_wrap` | 24 | 32 | 4 | the period number wrapping from 65535 to 0 without user 0's header, a completion taken for 65535 after the wrap, a loss found across it, reports across it |
| `full_period_26` | 26 | 32 | 1 | `full_period` at 26 subbands |
| `three_periods_26` | 26 | 32 | 3 | `three_periods` at 26 subbands |

A definition's `spacing` places the frames of a period, once for the case or
as a list with one entry per period. `spread` sends one frame every
`num_users`-th of the period and `burst` sends them all back to back. With
`contract` every frame ends as early as the receiver card contract allows,
that is back to back until the burst bound of the specification holds it
back, counting the frames of earlier periods. With `late` every frame ends at
the end of its own slot, and the last one four idle words before the next
period starts. `period_offsets` moves each period's start by a number of
words, the period after the last keeping its nominal start, or
`period_lengths` gives the words from each period's start to the next. A
definition gives one entry per period in whole words, and never both lists.
Consecutive starts may differ from the period by 150 words (1 us) at most, and
every start must lie within one window of 150 words around the nominal
cadence, because the receiver card contract's deviations do not accumulate.
A case that lets them accumulate, beyond the contract, sets
`accumulating_starts`. The model refuses a list that breaks these rules, and
a `contract` or `late` period whose frames break the contract.

An event of `events` names a period index, a `user` or a first and a last
user in `users`, and a kind from the table below. An outage of `outages`
names its `start_word` and `end_word` in the stream, and `held_periods`
keeps the link down that many whole periods longer at its start word. The
stream does not hold those periods, but the period numbers after the outage
count them, so a case can span hundreds of periods of outage. No user may
hold coefficients and no report may be enabled across held periods, because
the model writes nothing for them.

`description.txt` says what the case does and which timing-dependent rule it
avoids. The RTL and testbench must be built with `NUM_SUBBANDS` equal to
`num_subbands`.

### Files

| File | Contents |
|---|---|
| `case.txt` | sizes, timing and addresses of the case, listed below |
| `registers.txt` | SPI register writes before traffic: address and value, both hex |
| `eth_rx.hex` | Ethernet frames to send, one byte a line, each from preamble to FCS |
| `eth_rx.txt` | one line per frame in `eth_rx.hex`: byte offset, length, kind |
| `est_link.hex` | the estimate link, one 32-bit word per word cycle from cycle 0, idle words included |
| `est_frames.txt` | one line per estimate frame: start word, period, user, beam set, generation, kind |
| `link_events.txt` | one line per outage: `outage`, first word and end word (exclusive) with the estimate clock stopped, and the word cycles the outage holds at its first word |
| `wt_frames.hex` | expected weight frames, 48-bit words, `wt_frame_words` words each, in the order of `wt_frames.txt` |
| `wt_frames.txt` | one line per expected weight frame: period, user, layer, rank, stale, beam set, generation |
| `eth_tx.hex` | expected Ethernet frames out, one byte a line, each from preamble to FCS |
| `eth_tx.txt` | one line per frame in `eth_tx.hex`: byte offset, length, `reply` or `report` |
| `counters.txt` | expected counter registers after the last expected frame: name and value |

| Key in `case.txt` | Meaning |
|---|---|
| `num_subbands`, `num_users`, `num_periods` | sizes of the case, `num_periods` counting held periods |
| `first_period` | period number in the headers of the first period |
| `period_words` | estimate word cycles (150 MHz) per period, 75,000 at the nominal 0.5 ms |
| `period_ws_cycles` | the same period in ws cycles (120 MHz), the `PERIOD_CYCLES` the RTL must use |
| `stale_backstop_ws_cycles` | ws cycles after a period's first header at which a user still without a job goes stale (3,000 is the nominal 25 us) |
| `min_idle_words` | idle words that always separate two frames |
| `recovery_words` | idle words the case leaves after an outage before the next frame is sent |
| `est_words` | length of `est_link.hex` |
| `est_frame_words`, `wt_frame_words` | frame lengths, `NSB * 64 + 3` and `NSB * 32 + 3` |
| `wt_frames`, `eth_rx_frames`, `eth_tx_frames` | frame counts of the expected files |
| `mac_addr`, `host_mac`, `report_dst` | the card's address, the upload host's address and the report destination |

The kinds in `est_frames.txt` are:

| Kind | Frame on the link |
|---|---|
| `good` | as built |
| `bad_crc` | one payload bit flipped |
| `bad_header` | one header bit flipped, which also fails the CRC |
| `bad_sync` | one bit of the sync word flipped, so the frame is never recognized |
| `lost` | not sent, idle words in its place |
| `unknown_gen` | good CRC, but it names a generation that was never committed |
| `link_down` | cut by an outage or sent before the link has recovered, so never received in full |

No estimate word of any frame equals the sync word, so a receiver that hunts
for sync through a broken frame cannot lock onto its payload.

### Driving a system case

1. Reset the card and write every line of `registers.txt` over SPI, in order.
2. Send the frames of `eth_rx.hex` in order on the RGMII receive pins, each
   only after the reply to the one before has arrived. The replies come in the
   order of the `reply` lines of `eth_tx.txt`.
3. Drive `est_link.hex` on the estimate link from its first word, one word a
   word cycle, with the testbench's own skew and clock drift. After the last
   word keep sending idle words (`32'hCCCC_CCCC`) until every expected weight
   frame has arrived or two more periods have passed. During each outage of
   `link_events.txt` stop the estimate clock, frame and data pairs, and keep
   counting word cycles so that later words keep their times. An outage that
   holds word cycles stays at its first word for that many more word cycles
   before the stream goes on.

### Checking a system case

Weight frames are compared as a set keyed by (period, user, layer). Every
frame of `wt_frames.hex` must arrive exactly once, word for word, CRC
included, and no other frame may carry a period number from `first_period`
to `first_period + num_periods - 1`. For each (period, user) layer 0 comes
before layer 1. The order between users is free, because fresh jobs go
ahead of stale ones. A frame whose period number is above the last period of
the case is ignored, because the free-running period counter can start stale
jobs after the stream ends.

Ethernet replies must match the `reply` frames of `eth_tx.hex` byte for byte,
in order. Each `report` frame must arrive byte for byte, matched by its
period number (payload bytes 2 and 3). Reports of other periods are ignored.

`counters.txt` holds the expected counter values once the last expected
weight frame has arrived. `STALE_JOBS` and `TX_FRAMES` may be higher by the
jobs of a later period that have started by then. The others must match. A
case with an outage leaves out the rx-domain counters, because the rx domain
is in reset while its clock is away.

## Coefficient-path vectors (`unit_coef`)

The frames are hand-made corner cases followed by frames from the channel
generator. `frames.txt` names each frame by its index. `case.txt` gives
`num_subbands` (NSB), `frames` (F) and `rank_threshold`. Each file lists its
values with the last index fastest, in the index order given.

| File | Bits | Signed | Index order | Value |
|---|---|---|---|---|
| `est.hex` | 32 | | frame, word | estimate words in frame order |
| `beam_power.hex` | 38 | | frame, beam | `P[b]` |
| `sel.hex` | 5 | | frame, k | `sel[k]`, strongest first |
| `g00.hex`, `g11.hex` | 35 | | frame, subband | Gram diagonal |
| `g01_re.hex`, `g01_im.hex` | 36 | yes | frame, subband | Gram off-diagonal |
| `norm_e.hex` | 8 | | frame, subband | `norm2` shift `e` |
| `norm_a.hex`, `norm_d.hex` | 17 | | frame, subband | `a`, `d` |
| `norm_br.hex`, `norm_bi.hex` | 18 | yes | frame, subband | `br`, `bi` |
| `eig_t.hex` | 18 | yes | frame, subband | `t` |
| `eig_D.hex` | 38 | | frame, subband | `D` |
| `eig_r.hex` | 20 | | frame, subband | `r` |
| `p_re.hex`, `p_im.hex`, `q_re.hex`, `q_im.hex` | 21 | yes | frame, subband | `p`, `q` |
| `scale_f.hex` | 8 | | frame, subband | vector shift `f` |
| `ps_re.hex`, `ps_im.hex`, `qs_re.hex`, `qs_im.hex` | 17 | yes | frame, subband | `p'`, `q'` |
| `v_re.hex`, `v_im.hex` | 35 | yes | frame, subband, layer, k | `v_k` |
| `group_g.hex` | 8 | | frame, subband, layer | group shift `g` |
| `c_re.hex`, `c_im.hex` | 16 | yes | frame, subband, layer, k | `c_k` |
| `pk.hex` | 32 | | frame, subband, layer, k | `P_k` |
| `kmax.hex` | 3 | | frame, subband, layer | `kmax` |
| `z_re.hex`, `z_im.hex` | 33 | yes | frame, subband, layer, k | `z` |
| `amp.hex` | 4 | | frame, subband, layer, k | amplitude code before the zero rules |
| `phase.hex` | 5 | | frame, subband, layer, k | phase code after the amplitude-15 rule |
| `codes.hex` | 9 | | frame, subband, layer, k | the 9-bit coefficient as stored |
| `w00.hex`, `w11.hex` | 40 | | frame | wideband diagonal |
| `w01_re.hex`, `w01_im.hex` | 41 | yes | frame | wideband off-diagonal |
| `rank_e.hex`, `rank_a.hex`, `rank_d.hex` | 8, 17, 17 | | frame | `norm2` of the wideband matrix |
| `rank_br.hex`, `rank_bi.hex`, `rank_t.hex` | 18 | yes | frame | |
| `rank_T.hex` | 19 | | frame | `T` |
| `rank_D.hex`, `rank_r.hex` | 38, 20 | | frame | `D`, `r` |
| `rank.hex` | 2 | | frame | 1 or 2 |

In an all-zero group (`P_kmax = 0`) `amp.hex` and `phase.hex` hold what the
comparisons give, and only `codes.hex` holds the zero code.

## Weighted-sum vectors (`unit_ws`)

Each job is one (user, period) of the weighted sum. `jobs.txt` names each
job, `case.txt` gives `num_subbands` (NSB) and `jobs` (J). The dequantizer
table is `rtl/gen/dequant.mem`.

| File | Bits | Signed | Index order | Value |
|---|---|---|---|---|
| `beam_table_0.hex`, `beam_table_1.hex` | 36 | | beam, element | table words, re in 35:18, im in 17:0 |
| `codes.hex` | 9 | | job, subband, layer, k | coefficient codes |
| `sel.hex` | 5 | | job, k | selected beams |
| `rank.hex` | 2 | | job | 1 silences layer 1 |
| `bank.hex` | 1 | | job | which beam table the job reads |
| `out_shift.hex` | 5 | | job | `OUT_SHIFT` |
| `d_re.hex`, `d_im.hex` | 18 | yes | job, subband, layer, k | dequantized coefficient after the rank-1 rule |
| `acc_re.hex`, `acc_im.hex` | 40 | yes | job, subband, layer, element | accumulator |
| `y_re.hex`, `y_im.hex` | 12 | yes | job, subband, layer, element | rounded and saturated weight |
| `weights.hex` | 24 | | job, subband, layer, element | weight word, re in 23:12, im in 11:0 |
| `saturated.hex` | 1 | | job, subband, layer, element | either part saturated |

Table 1 is random and puts -131072 in every part of beam 0, so the jobs that
read it reach the accumulator's widest values. The last jobs step through all
512 codes, including the amplitude-15 codes with a non-zero phase that the
quantizer never writes.

## Resource summary inputs

`unit_resources/` holds a hand-written hierarchical netlist in Yosys's JSON
form and the two `stat` outputs that go with it, flat and hierarchical.
`make unit-resources-test` reads them and copies of them with one fault each,
which `tools/unit_resources.py` must refuse.
