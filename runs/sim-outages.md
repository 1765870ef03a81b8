# Outages in simulation

RTL of commit `ae92a8a` (the `rtl/` tree is unchanged up to `da6e84e`),
testbench and cases of `da6e84e`, Verilator 5.046.

    make sim-outages
    make sim-directed
    make sim-short

`sim-outages` took 7 min 2 s with one simulation at a time. It runs the three
outage kinds at full size, 24 subbands and the 60,000-cycle period, with 32
users at the nominal 15.625 µs spacing and five periods each. The estimate
link is driven bit by bit as in the other cases, and every weight frame is
compared with the model bit for bit, stale flag included. The stream starts
about 0.41 ms after power-on, once the card is configured and the beam set
uploaded. No register is touched between the start of the stream and the
counter reads after it, so each recovery is the card's own.

| Case | Outage | Stream | Wall time | Weight frames | Result |
|---|---|---|---|---|---|
| `full_clock_stop` | estimate clock, frame and data pairs stopped for 872 µs (1.26 periods) | 2.60 ms | 130 s | 320 of 320 equal, 138 of them stale | 31 passed, 0 failed |
| `full_lanes_dead` | the same outage with the clock running and every lane low | 2.60 ms | 127 s | 320 of 320 equal, 138 stale | 31 passed, 0 failed |
| `full_tx_pll` | tx PLL lock taken away for 600 µs | 2.60 ms | 165 s | 241 of 320 arrived and equal, 79 allowed to be absent | 32 passed, 0 failed |

In the two estimate outages every user of the periods without frames sends
its last good precoder marked stale, once per (period, user, layer): users
10 to 31 of the period the link goes in, all 32 of the next, and users 0 to
14 of the period it returns in. Users 15 to 31 of that period, whose frames
are the first after the return, are fresh. From `full_clock_stop`:

    PASS every expected weight frame arrived: 320 of 320 expected frames, 0 allowed to be absent and absent, 320 frames seen
    PASS exactly one frame per (period, user, layer): 0 duplicates
    PASS weight frames match the model bit for bit: 320 of 320 received frames equal
    PASS stale flags as expected: 0 stale flags differ
    PASS first fresh precoder within 1 ms of the estimate link's return: 1 outages, 0 without a fresh frame within 1 ms, slowest 235.4 us

The 235.4 µs is set by the case, which sends no frame for 200 µs after the
return. How soon the receiver itself was up again was not measured.

In `full_tx_pll` the weights computed while the tx PLL was out of lock are
discarded, and the frames of the users whose estimates ended in that window
may be absent. All the others arrive fresh and equal to the model:

    PASS weight link alignment: 2 locks, 1 losses (1 during a disruption), 0 unknown samples
    PASS weight link back within 1 ms of the tx PLL lock: aligned again 10.7 us after the lock returned (0: never)

## Causes and fixes

`link_dead` and `link_outage` failed on the branch's starting point, both
with 72 of 74 frames, six stale flags wrong, a report and `FRESH_JOBS`
(18 of 22). Both ran `link_outage`, which spaces its eight users 62.5 µs
apart. User `u`'s frame then ends well after its slot, outside the receiver
card contract, and the outage deadline rule stales users 4 to 7 of the return
period before their frames arrive whole. The RTL follows the specification
there, so `link_outage` stays as an out-of-contract case that expects exactly
that. `link_dead` moved to `outage_burst`, the same outage with each period's
frames back to back, which the contract allows.

The silence limit was `PERIOD_CYCLES - 31 * F + PERIOD_CYCLES / 100`. In the
2,400-cycle CI build 31 frames take 6,510 cycles, so the limit was -4,086
cycles and the outage it should start never came. A period that cannot hold
32 back-to-back frames now gets half a period plus 1 %, 1,224 cycles. The
full-size figures are unchanged.

| Build | Silence limit before | After |
|---|---|---|
| 24 subbands, 60,000 cycles | 22,346 | 22,346 |
| 26 subbands, 60,000 cycles | 19,153 | 19,153 |
| 4 subbands, 60,000 cycles | 54,090 | 54,090 |
| 4 subbands, 2,400 cycles | -4,086 (never fires) | 1,224 |

Once the limit fired, the six-period `ci_short` of that moment lost users 1 to
3 of its first period (36 of 46 frames, `RX_DROPPED` 7). The silence count sits at its limit while the
good frame that ends the outage executes, and the limit test came first, so
the outage ran on to the next good frame and its deadlines staled the users
in between. The frame event now wins over the limit.

The stale-job lead was 8 cycles in `ws_control_top` and 32 in the
specification. It is 32 in both, and the specification derives it.

## Before and after

The left column is `make sim-directed` on `a68c7d5`, the right one
`make sim-directed` on `da6e84e`, which took 15 min 20 s with one simulation
at a time. The run on `a68c7d5` was stopped during `upload_resets`.

| Case | `a68c7d5` | `da6e84e` |
|---|---|---|
| `bank_busy` | 33 passed, 0 failed | 33 passed, 0 failed |
| `link_dead` | 26 passed, 5 failed | 31 passed, 0 failed (on `outage_burst`) |
| `link_outage` | 26 passed, 5 failed | 31 passed, 0 failed (out of contract) |
| `clock_drops` | 31 passed, 0 failed | 31 passed, 0 failed |
| `domain_resets` | 33 passed, 0 failed | 35 passed, 0 failed, with a second rx reset and two first-cycle requests |
| `outage_burst` | no case | 31 passed, 0 failed |
| `skew_bound` | 30 passed, 0 failed | 30 passed, 0 failed |
| `tx_pll_loss` | 32 passed, 0 failed | 32 passed, 0 failed |
| `upload_resets` | not finished | 36 passed, 0 failed |
| `ci_short` | 34 passed, 2 failed (seven periods with a silence inside): 8 of 8 frames late, user 3 of period 20 sent | 36 passed, 0 failed (three periods, silence after the stream, `make sim-short` on the working tree after `da6e84e`) |
| full-size outages | no case | 31, 31 and 32 passed, 0 failed |

## The silence check in ci_short

After the stream of `ci_short` the link stays up with idle words only, and
the silence limit starts an outage 839 cycles into period 19, the first
period after the case. Its `sent_by` lines require both frames of every user
of period 20 to have left before period 21 starts, which only that outage
gives, because the backstop would decide those users 1 µs into period 21.
A silence inside the case's own periods was tried first and dropped: in this
build the frame that ends such an outage finds its user stale, and the model
tests are written for the three-period case.

With the four `sent_by` words moved from 15,064 to 14,000 the same build
fails, since the last frame of period 20 ends 0.6 µs after that word:

    period 20 user 0 layer 1: ended 522.9 us, due by word 14000 (522.3 us)
    FAIL frames sent by their stated stream words: 8 frames named, 1 late or missing, closest 0.4 us before its word
    35 passed, 1 failed

## Not run or not checked

The silence limit is not exercised at full size by a top-level case; both
full-size estimate outages are link losses. In the 2,400-cycle build the
frame that ends an outage can find its user stale (known issue V9), so
`ci_short` checks the silence outage only in the periods after its stream.
The report's status bit 3 is sampled when the report is assembled, and the
model takes it from the period itself, so `outage_burst` and `link_dead`
leave out user 5's byte of period 43. `skew_bound` lost its silence lines with
the shorter `ci_short` and was not run again on this branch.
