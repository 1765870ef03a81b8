# Upload protocol models

Two small Murphi models check the ordering and replay rules of the beam-set
upload before their RTL is written. `upload_msgs.m` covers the messages
between hosts and the card, as the interface states them (*Interface*,
Beam-set upload). `ws_pipeline.m` covers the scheduler and the weighted-sum
lanes in the ws domain cycle by cycle, as the specification states them
(*Specification*, Jobs, Coefficient store halves and Beam banks). Both run
under rumur with `make model`, which is not part of CI.

## Running

`make model` runs `run_models.sh build/murphi`. The script reads `runs.txt`,
sets `CONFIG` and `PLANT` in a copy of the model, translates it with rumur,
compiles the C with `gcc -std=c11 -O2 -mcx16 -lpthread` and runs it with a
limit of 300 s. A clean run (`PLANT` 0) passes when rumur finds no error and
explores exactly the state count recorded in `runs.txt`, so a model that
changes size is noticed. A planted run passes only when rumur stops on the
named check. Planted runs use one thread, so their counterexample is the
same every time. The script fails when rumur or gcc is missing, when a run
does not build, runs past the limit or prints no state count. It ends with
`N passed, N failed` and leaves each log and counterexample trace in
`build/murphi/<run>.log`. `MURPHI_THREADS` sets the threads of the clean
runs (2 by default).

Deadlock detection is off. A finished upload model has nothing left to do,
and the pipeline model's clock rule is always enabled, so neither kind of
rumur deadlock says anything useful. Progress is checked by the liveness
properties below instead.

## Message model

The model has one beam set with two banks of two beams, one or two hosts,
and two frames in flight in each direction. The channel loses, repeats and
reorders frames freely. The card answers each request by the interface's
table, request by request, and a reply that finds no free slot is lost. One
ws or Ethernet domain reset may abort the open upload at any point. The
scheduler side is reduced to one flag per bank that says whether any last
good coefficients or job refer to it. A completion may set the flag only for
a committed bank, and the flag may clear at any time.

Each beam word holds which upload wrote it (0 for the old contents, `h + 1`
for host `h`), and a host's commit CRC is its own word. So the card's CRC
check fails exactly when any beam holds something other than what that host
sent. CRC collisions are not modelled.

| `CONFIG` | Hosts |
|---|---|
| 0 | one host uploads generation 2 into bank 1 |
| 1 | two hosts upload generations 2 and 3 into bank 1 |
| 2 | two hosts upload generation 2 into bank 1 with different data |
| 3 | two hosts upload generation 2 into bank 1 and generation 3 into bank 0, which is in use |

At the start, bank 0 is committed for generation 1 and in use, and bank 1 is
empty. A host follows these rules, which the interface leaves to the host:

* Each step of an upload (the open, each beam's write, the commit) has its
  own sequence number. A repeat reuses it, and the host matches replies by
  it.
* The host repeats any request it has no reply for, and sends the commit
  only after every write is answered `OK`.
* `BUSY` to an open means try again later. `BAD_GEN` or `NOT_OPEN` to any
  step, or `BAD_CRC` to the commit, ends the upload as failed. The host
  starts again with a newer generation.
* A reply for a step that is already done is ignored. A reply that the
  host's state does not expect, such as a write reply before the open was
  answered or `BUSY` to a write, is an error in the model.

| Check | Kind | What it says |
|---|---|---|
| committed upload is intact | invariant | a host whose commit was answered `OK` finds its data in the bank, unless a newer generation has opened that bank since |
| an upload fails only when disturbed | invariant | with one host and no reset, no upload fails |
| no job reads a bank being written | invariant | a referenced bank is committed |
| jobs read the generation they were given | invariant | a referenced bank keeps the generation it had when the reference was taken |
| generations only move forward | invariant | no bank holds a generation newer than the set's newest |
| unexpected reply | assertion | listed above |
| every upload ends | liveness | from every reachable state, a state where every host is done or has failed is reachable |

## Pipeline model

The model has two users, two store halves per user, one beam set whose
banks 0 and 1 start committed for generations 1 and 2, and periods 1 and 2.
User 0 starts with last good coefficients for generation 1 in half 0. User 1
has none. Frames may name generation 1, 2 or 3, and the host opens and
commits generation 3 in bank 0.

One rule is one ws clock cycle. The coef side, the completion crossing,
frame arrivals, stale deadlines, the period boundary, host requests and one
coef reset are separate rules. Any number of them can fire between two
cycles, so every mix of inputs that can land in one cycle is explored. The
completion and the half request cross in separate cells, so a request can
reach the ws side before an earlier completion. Within one cycle the ws side
works in this order:

1. The read at the end of the lane pipeline checks the bank it reads.
2. A completion is taken. It is late or a duplicate when its period is
   already decided. When no committed bank holds its generation, the period
   is decided stale. Otherwise it becomes the last good coefficients and a
   fresh job.
3. A stale deadline decides its period stale.
4. When no job runs, the scheduler starts the oldest fresh job, or else the
   oldest stale one, and latches the user's half, bank and generation. A job
   issues layer 0 and then layer 1, one cycle each. Each issue reads the
   coefficient half, and the beam table is read two cycles later.
5. An upload request is taken, unless this cycle accepted a completion. An
   open is refused while last good coefficients, a waiting or running job,
   or a read still in the lanes refers to the bank.
6. A half request is granted a half that holds neither the user's last good
   coefficients nor a waiting or running job's, once the user's previous
   grant has completed or been reset.

| Check | Kind | What it says |
|---|---|---|
| no job reads a bank being written | assertion | a beam-table read finds its bank committed |
| jobs read the beams their coefficients were made for | assertion | that bank holds the coefficients' generation |
| no coefficient half is written while a job reads it | assertion | at every issue |
| jobs read the coefficients they were given | assertion | the half still holds the completion the job latched |
| one precoder per period, user and layer, in period order | assertion | every user's layer frames go out in strictly rising period order |
| last good coefficients refer to a committed bank | invariant | of their generation |
| last good coefficients are intact | invariant | their half is not being written and holds their completion |
| every job made waits until it starts or is replaced | invariant | no job is lost from the queue |
| jobs drain | liveness | no job is stuck waiting or running |
| half requests are answered | liveness | no half request waits for good |
| the upload ends unless last good coefficients hold its bank | liveness | only a user's last good coefficients can keep an open refused for good |

## Decisions

The models settle these points. Those marked *new* are not yet in the
interface or the specification.

1. An open names a generation newer than any opened before in its set. A
   repeat of a bank's current generation, open or committed, is answered
   `OK` and changes nothing. A newer generation takes over a bank left open.
2. A write never changes a bank that is not open for its generation.
3. The commit CRC is computed over the bank as stored, read back at the
   commit, not over the write frames as they arrived. A refused commit leaves
   the bank open.
4. A reset that aborts an upload leaves the bank empty and keeps the set's
   newest generation, so the host starts again with a newer one.
5. An open is refused with `BUSY` while any last good coefficients or any
   waiting or running job refer to the bank. A completion whose generation
   names no committed bank is not accepted, and its period is decided stale.
6. *New.* A job refers to its bank until its last beam-table read has left
   the lanes, which is `LANE_LATENCY` cycles after its last issue, not only
   until the scheduler's last issue.
7. *New.* An upload request is not taken in a ws cycle that accepts a
   completion. The open's reference check must see every completion accepted
   before it.
8. The half grant never picks the half that holds the user's last good
   coefficients. The specification says so, and the sentence in *Internal
   interfaces*, Coefficient store halves and completions, still says only
   "the half that no queued or running job reads".
9. *New.* A user's next half grant waits until its previous grant has
   completed (accepted or not) or the coef domain has been reset. A reset of
   the coef domain clears these waits. Without it, a request that overtakes
   the user's previous completion in the crossings is granted the half that
   completion is about to make last good. A user's frames are at least 31
   frames (318 µs) apart, so this cannot happen at the specified arrival
   pattern, but the rule should not rest on timing.
10. *New.* When a completion and the start of the same user's waiting job
    fall in one cycle, the queue entry is never lost. The model takes the
    completion first, so the new fresh job replaces the waiting stale job
    and starts.
11. *New.* A newer fresh job replaces a waiting older fresh job of the same
    user. The specification leaves this open. It cannot happen at the
    specified rates, because fresh jobs go first and 32 jobs take less than
    a period.

## Counterexamples as testbench cases

Each planted run restores the plan's wording, or the obvious reading of it,
at one point, and rumur's counterexample becomes a testbench case. The
upload cases are driven at the Ethernet port. The scheduler cases need
cycle control, so they are driven at the scheduler's own ports (*Internal
interfaces*), with the reply statuses of *Interface*. Set 0 is used
throughout. "Bank A" and "bank B" are banks 0 and 1.

### upload_busy_while_referenced (`upload_msgs` CONFIG 1, PLANT 1)

Planted: an open ignores references. Found: host 0 uploads and commits
generation 2 into bank B, users move to it, and host 1 opens bank B for
generation 3, which the card accepts while jobs read bank B.

1. Upload and commit generation 1 into bank A and generation 2 into bank B.
   Send two periods of frames naming generation 2 for all users.
2. Open bank B for generation 3. Expect `BUSY` and `UPLOAD_REFUSED` + 1.
   Every precoder still matches the model with generation 2.
3. Send one period of frames naming generation 1. Open bank B for
   generation 3 again. Expect `OK`.

Scenario rule 2 of `tb/unit/ws_sched/tb_ws_sched.sv` already checks step 2
at the scheduler's ports.

### upload_late_old_open (`upload_msgs` CONFIG 1, PLANT 2)

Planted: an open may name any generation that the bank does not hold.
Found: host 0's open of bank B for generation 2 is delayed in the network.
Host 1 opens bank B for generation 3, writes and commits it. The delayed open
then arrives and reopens bank B, so host 1's committed generation is gone
although its commit was answered `OK`.

1. Capture a host's open of bank B for generation 2 and hold it back.
2. From a second source MAC address, open bank B for generation 3, write all
   32 beams and commit. Expect `OK` for every step.
3. Deliver the held open. Expect `BAD_GEN`.
4. Repeat the generation-3 commit. Expect `OK`. Send frames naming
   generation 3 and expect fresh precoders matching the model with the
   generation-3 beams.

### upload_write_after_commit (`upload_msgs` CONFIG 2, PLANT 3)

Planted: a write of the bank's generation is stored even after the commit.
Found: two hosts use generation 2 for bank B. Host 0 writes and commits, and
host 1's write then lands in the committed bank.

1. From MAC address X open bank B for generation 2. From MAC address Y open
   it for generation 2 too (`OK`, a repeat).
2. From X write all 32 beams and commit. Expect `OK`.
3. From Y write beam 0 with other data. Expect `NOT_OPEN`. From Y commit
   with the CRC of Y's data. Expect `BAD_CRC`.
4. Frames naming generation 2 give precoders matching X's beams.

### sched_open_refused_by_last_good (`ws_pipeline` PLANT 1)

Planted: an open ignores references. Found at once: user 0's last good
coefficients refer to bank A, no job waits or runs, and the open of bank A
for generation 3 is accepted.

1. Give user 0 one completion for generation 1 (bank A) and let its job
   finish.
2. Present an open of bank A for generation 3. Expect `BUSY`.

Scenario rule 2 of `tb/unit/ws_sched/tb_ws_sched.sv` already does this.

### sched_completion_names_open_bank (`ws_pipeline` PLANT 2)

Planted: the completion looks the generation up among open banks too.
Found: bank A is opened for generation 3, then a completion of user 1
naming generation 3 is accepted with bank A, and its job reads the open
bank.

1. Move every user with good coefficients to bank B (generation 2) and open
   bank A for generation 3. Expect `OK`.
2. Present a completion of user 1, period `p`, generation 3. Expect it not
   accepted, (`p`, user 1) decided stale, and no job read of bank A
   (`lane_bt_addr` bank bit) before the commit.
3. Commit generation 3. A completion of user 1 for period `p + 1` naming
   generation 3 is accepted and runs as a fresh job on bank A.

### sched_open_during_lane_tail (`ws_pipeline` PLANT 3)

Planted: the open's reference check covers the running job but not its
reads still in the lanes. Found: user 0's stale job of period 1 runs on
bank A. Its completion of period 2 for generation 2 moves its last good
coefficients to bank B. In the cycle after the stale job's last issue, the
open of bank A is accepted while the lanes still read bank A.

1. Give user 0 last good coefficients on bank A (generation 1). Let its
   period-1 deadline pass so that a stale job of period 1 starts.
2. While it runs, complete user 0's period 2 naming generation 2 (bank B).
3. Present the open of bank A for generation 3 at each offset from 0 to
   `LANE_LATENCY + 2` cycles after the stale job's last `lane_valid`, one
   run per offset. Expect `BUSY` while any read of bank A is in the lanes
   and `OK` after. No `bt_wr_en` to bank A may fall before the last read of
   bank A.

### sched_open_with_completion_same_cycle (`ws_pipeline` PLANT 4)

Planted: the open checks the references of the previous cycle while a
completion lands in the same cycle. Found: user 1's completion naming
generation 1 (bank A) and the open of bank A are taken in one cycle, so user
1's last good coefficients refer to an open bank.

1. Move user 0 to bank B, so that nothing refers to bank A.
2. Present a completion of user 1 naming generation 1 and the open of bank A
   for generation 3 in the same ws cycle (`done_valid` and `up_valid` both
   high).
3. Expect the completion accepted and the open answered `BUSY`. Repeat with
   the open one cycle earlier. Expect the open `OK` and (period, user 1)
   decided stale.

### sched_grant_spares_last_good (`ws_pipeline` PLANT 5)

Planted: the grant picks any half that no waiting or running job reads.
Found in three steps: user 0 has no job, its half request is granted half
0, which holds its last good coefficients, and the coef side overwrites
them.

1. Give user 0 last good coefficients in half 0 and let its job finish.
2. Raise `half_req_valid` for user 0. Expect `half_gnt_half` = 1.
3. Land a stale deadline for user 0 while half 1 is written. Its stale job
   must read half 0 and match the model.

### sched_request_overtakes_completion (`ws_pipeline` PLANT 6)

Planted: no wait for the previous grant. Found: user 0's period-1
completion (half 1) is still in its crossing when its period-2 half request
arrives. The request is granted half 1 again, the coef side starts writing
it, and the period-1 completion then makes half 1 the last good coefficients
and starts a job on it.

1. Grant user 0 half 1 for period 1 and hold its completion back.
2. Raise user 0's half request for period 2. Expect no grant.
3. Release the completion. Expect it accepted, then a grant of half 0.

### sched_start_with_completion_same_cycle (`ws_pipeline` PLANT 7)

Planted: the scheduler starts a job from the previous cycle's queue, and
its clearing of the entry wins over a completion's write in the same cycle.
Found: user 0's stale job of period 1 waits. Its period-2 completion is
accepted in the cycle the scheduler starts that stale job, and the new fresh
job is lost.

1. Let user 0's period-1 deadline pass with the lanes busy, so that its
   stale job waits.
2. Present user 0's period-2 completion in the cycle the lanes become free.
3. Expect a fresh frame pair for (period 2, user 0). A stale pair for
   period 1 may go out only before it, and `STALE_DROPPED` counts the stale
   job only if it did not run.

### sched_grant_after_coef_reset (`ws_pipeline` PLANT 8)

Planted: a coef reset does not clear the wait for the previous grant. Found
by the liveness check: user 0's grant is lost with its completion in the
coef reset, and its next half request waits for good.

1. Grant user 0 a half and reset the coef domain while it writes.
2. After the reset, raise user 0's next half request. Expect a grant of the
   half that does not hold its last good coefficients.

Scenario coefficient reset of `tb/unit/ws_sched/tb_ws_sched.sv` already
does this.

### upload_busy_while_user_stale (liveness limit)

Not a counterexample but a consequence that rumur shows: the upload can end
only when no last good coefficients refer to its bank. A user whose frames
stay lost keeps its bank referenced.

1. Commit generation 2 into bank B. Switch all users to generation 2 except
   user 5, whose frames all have a bad CRC.
2. Open bank A for generation 3 every period. Expect `BUSY` while user 5 is
   stale. After user 5's first good frame naming generation 2, expect `OK`.

Scenario R7 of `tb/unit/ws_sched/tb_ws_sched.sv` already does this with
user 7.

## Liveness

rumur checks a liveness property as "from every reachable state, a state
where it holds is reachable". That rules out states from which an upload, a
job or a half request can never finish. It proves no progress along every
path, because rumur has no fairness. A channel that drops every repeat
forever is a legal path, and so is a host that is always answered `BUSY`.
With a channel that passes each repeat with some nonzero probability, the
finite graph and the reachability result give success with probability
one. Nothing here bounds the time. The 100 µs reply bound of the interface
and the length of a `BUSY` spell are for the testbench.

An open can stay refused for as long as any user keeps last good
coefficients on the bank. The specification states this consequence. The
pipeline model shows that nothing else can refuse it for good: jobs, lane
reads and grants always drain.

## What the models leave out

The message model has one set, two beams instead of 32 and two frames in
flight each way. It does not wrap generations (the card's comparison is
modulo 256), has no CRC collisions, no malformed requests and no reports,
and resets only once. The interface's "two requests already wait" drop is
covered by frame loss.

The pipeline model has two users and two periods. With three periods it had
explored 52 million states after ten minutes on two threads and was still
going, far past the five-minute limit, so it was cut to two. Order is
therefore checked over one period change only. It has one set and a single open and commit with a good CRC
(the message model covers the rest), no ws reset, no closed transmit
crossing, no period counter phases, outages or resyncs (a stale deadline is
a free event in the next period), no coefficient age, so its liveness
result that only last good coefficients can keep an open refused for good
stands without the expiry that the card adds, no ranks, two issue cycles per job, a lane
pipeline of two cycles and a completion FIFO of one entry. It lets both
users be granted in one cycle, where the RTL has one request crossing.
Counters are not checked.
