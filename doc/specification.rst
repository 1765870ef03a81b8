Specification
=============

The combiner sits in the baseband of a TDD massive-MIMO radio, between the
receiver card and the beamformer card. Every 0.5 ms period the receiver card
sends it beam-domain channel estimates for 32 users over one LVDS link, and it
sends the beamformer card one downlink precoder per user and layer over a
second LVDS link. A user whose estimates arrived intact gets a fresh precoder
built from them. A user whose estimates were lost gets its last good precoder
again, marked stale. A host configures the card over SPI and uploads beam sets
over Gigabit Ethernet, where the card also sends one status report per period.

The design is one LFE5U-85F, speed grade 8, in the CABGA554 package. From
release 2.0 on, the product image is the 26-subband build. Release 1.0 was the
24-subband build, which is still built with ``NUM_SUBBANDS=24``. Figures are
given for 26 subbands with the 24-subband build in brackets, tables give both,
and ``NSB`` stands for the subband count (the RTL parameter ``NUM_SUBBANDS``).
Every word length and rounding is fixed in *Word lengths and rounding*, and
everything seen at the pins and registers in *Interface*. A figure marked
*assumed* is a property of another card, of the board or of a device that we
could not read from a data sheet. It has to be confirmed before the design is
signed off.

Data flow
---------

::

    estimate link            rx 150             coef 90               ws 120                tx 150
    8 data, clock, frame --> receiver ------> coefficient units --> scheduler ---------> transmitter --> weight link
                             CRC, framing      (two), quantizer      dequantizer           frame buffers    12 data, clock, frame
                             estimate buffer   coefficient store --> lanes (sixteen)
                             beam power                              beam tables <--+
                                                                                    |
    RGMII <----------------> MAC (eth 125) ---- upload requests ----> bank control -+
                                           <--- replies, reports ---
    SPI <------------------> register file (reg 50), clocks, resets and monitors (ref 25)

We follow user 7 through one period of the 26-subband build to see how the
units fit together. Its estimate frame is 1,667 words long
(``NSB * 64 + 3``). The receiver deskews the eight data lanes, finds the sync
word and checks the CRC. While the words arrive they are written into one of
six slots of the estimate buffer, and the wideband power of each of the 32
beams is accumulated. When the CRC word turns out good, the eight strongest
beams are picked and a descriptor goes to whichever coefficient unit is free.

The coefficient unit asks the scheduler which half of user 7's coefficient
store it may write. It then reads the 416 estimates it needs (eight beams, two
antennas, 26 subbands) and computes two layers of eight combining coefficients
per subband. The quantizer turns each into a 9-bit code and writes it into the
granted half. When the last code is written, the completion goes to the
scheduler.

The scheduler checks that the frame's beam set and generation name a committed
beam bank and that the period is still open for user 7, and queues a fresh job.
A job runs 1,664 cycles on sixteen lanes in lockstep. Each cycle one
dequantized coefficient is broadcast, and every lane multiplies it by a beam
table word and accumulates. Every eight cycles the sixteen lanes produce
sixteen consecutive antenna elements of one subband and layer. The
transmitter collects a whole layer, 832 words, and sends it with its sync
word, header and CRC, 835 words in all. User 7's layer-1 frame follows its
layer-0 frame.

Rates
-----

Both LVDS links run one word per 150 MHz word cycle, which gives 75,000 word
cycles per period. The weighted sum runs at 120 MHz (60,000 cycles per period)
and the coefficient path at 90 MHz (45,000 cycles per period).

Links
~~~~~

===================================  =======================  =======================
Estimate link                        24 subbands              26 subbands, product
===================================  =======================  =======================
Frame (``NSB * 64 + 3`` words)       1,539 words, 10.26 µs    1,667 words, 11.11 µs
Frame and four idle words            1,543 words, 10.29 µs    1,671 words, 11.14 µs
Words per period (32 frames)         49,248, 65.7 %           53,344, 71.1 %
With four idle words per frame       49,376, 65.8 %           53,472, 71.3 %
Payload rate                         3.15 Gb/s of 4.8 Gb/s    3.41 Gb/s of 4.8 Gb/s
===================================  =======================  =======================

===================================  =======================  =======================
Weight link                          24 subbands              26 subbands, product
===================================  =======================  =======================
Frame (``NSB * 32 + 3`` words)       771 words, 5.14 µs       835 words, 5.57 µs
Words per period (64 frames)         49,344, 65.8 %           53,440, 71.3 %
With four idle words per frame       49,600, 66.1 %           53,696, 71.6 %
Payload rate                         4.72 Gb/s of 7.2 Gb/s    5.11 Gb/s of 7.2 Gb/s
===================================  =======================  =======================

Both links keep more than a quarter of their time idle at 26 subbands and a
third at 24. The weight link is faster than the weighted sum feeds it (one
48-bit word per 150 MHz cycle against one word per 120 MHz cycle), so the
transmitter never falls behind.

Weighted sum
~~~~~~~~~~~~

A (subband, layer) group is 32 cycles, four elements per lane times eight
selected beams. A job makes both layers of one user.

=========================================  ================  ====================
Weighted sum                               24 subbands       26 subbands, product
=========================================  ================  ====================
Cycles per job (``2 * NSB * 32``)          1,536, 12.80 µs   1,664, 13.87 µs
Share of a 15.625 µs user slot             81.9 %            88.7 %
Cycles per period, 32 jobs                 49,152, 81.9 %    53,248, 88.7 %
Complex MACs per period                    786,432           851,968
=========================================  ================  ====================

The scheduler makes at most one job per user and period, so 32 jobs is the
most the lanes ever see in one period. Idle cycles between groups, layers or
jobs would come straight off the 11 % margin of the 26-subband build, so the
lanes must run without bubbles.

Coefficients
~~~~~~~~~~~~

Each user needs ``16 * NSB`` estimates from the buffer (eight beams, two
antennas, every subband) and produces ``16 * NSB`` coefficients (eight beams,
two layers, every subband). The buffer's single read port and the quantizer
each handle one word per coefficient cycle.

=========================================  ================  ====================
Coefficient path                           24 subbands       26 subbands, product
=========================================  ================  ====================
Reads and codes per user                   384, 4.27 µs      416, 4.62 µs
Cycles per period, 32 users                12,288, 27.3 %    13,312, 29.6 %
Budget from CRC word to completion         544, 6.04 µs      576, 6.40 µs
=========================================  ================  ====================

The budget, written ``Tc``, is ``16 * NSB + 160`` coefficient cycles, measured
from the last word of the estimate frame at the pins to the completion
reaching the scheduler. The 160 cycles cover the receiver pipeline, the beam
ranking, the descriptor crossing, the coefficient and quantizer pipelines and
the completion crossing. The RTL must meet it, and the latency budget below
depends on it. A user's work takes 4.6 µs (4.3 µs) against a frame time of
11.1 µs (10.3 µs), so even a single coefficient unit would keep up with a
burst. The second unit takes over whenever the first waits for a store half.

Multipliers
~~~~~~~~~~~

==============================  ======  =================================================
Unit                            18x18   Use
==============================  ======  =================================================
Beam power (rx)                 4       two squares per estimate word, one word per cycle
Coefficient units (two)         24      Gram products (4 a cycle) and combining products
                                        (8 a cycle) at one estimate read per cycle
Quantizer                       8       group power and phase products (6 a cycle)
Lanes (sixteen)                 64      one complex MAC per lane per cycle
Total                           100     of 156 on the device
==============================  ======  =================================================

Products with the constant thresholds ``TA`` and ``TP`` and the factors of two
in the eigenvector step are shifts and adds in logic, not multipliers.

Ethernet
~~~~~~~~

A report frame is 64 bytes on the wire plus 20 bytes of preamble and gap, so
one report per period takes 1.34 Mb/s, 0.13 % of the link. An upload write
frame carries one beam in 390 payload bytes, 428 byte times with framing. A
whole bank is an open, 32 writes and a commit, 13,864 byte times or 111 µs at
line rate, plus one 84-byte reply per request. Uploads are rare and the link
is otherwise nearly idle.

Buffers and memories
--------------------

An EBR holds 18,432 bits (512x36, 1024x18 or 2048x9).

======================  ====================================  ============  ====================
Memory                  Contents                              24 subbands   26 subbands, product
======================  ====================================  ============  ====================
Estimate buffer         6 slots of ``NSB * 64`` words of 32   9,216 words   9,984 words
                        bits, packed, one read port           18 EBR        20 EBR
Coefficient store       32 users, 2 halves, 2 layers,         24,576 codes  26,624 codes
                        ``NSB`` subbands, 8 codes of 9 bits   12 EBR        13 EBR
Dequantizer table       512 entries of 18+18 bits             1 EBR         1 EBR
Beam tables             16 lanes of 2,048 words of 36 bits    64 EBR        64 EBR
Transmitter             4 frame buffers of 1,024 words of     4,096 words   4,096 words
                        48 bits                               12 EBR        12 EBR
Receiver, coefficient   from the unit budget, not derived     16 EBR        16 EBR
units, Ethernet         here (4, 8 and 4)
Total                                                         123 of 208    126 of 208
======================  ====================================  ============  ====================

Estimate buffer
~~~~~~~~~~~~~~~

A slot is held from the sync word of its frame until the coefficient unit has
read its last estimate. In a burst of back-to-back frames that is the frame
time, the ranking and 416 (384) reads, about 16 µs (15 µs) against a new
frame every 11.14 µs (10.29 µs), so two slots are busy. A coefficient unit may
have to wait up to one job time, 13.9 µs (12.8 µs), for a store half before it
reads. If both units wait at once, they hold two slots, one slot is being
written and two more frames arrive during the wait. That is five slots, and
the sixth is the margin. At 26 subbands six slots need 19.5 EBRs. The slots are
packed back to back in 20 EBRs, which is safe because both coefficient units
share the one read port and never read two EBRs in the same cycle.

Coefficient store
~~~~~~~~~~~~~~~~~

Each user has two halves, so new coefficients can be written while a job
still reads the old ones. The 13 (12) EBRs hold the codes only if the address
is dense, ``(((user * 2 + half) * 2 + layer) * NSB + subband) * 8 + k``. A
power-of-two address with a 5-bit subband field would need 16 EBRs. The last
good coefficients of all 32 users stay in the store, so a stale precoder costs
one job and no extra memory.

Beam tables
~~~~~~~~~~~

Lane ``l`` holds elements ``l``, ``l+16``, ``l+32`` and ``l+48`` of every beam
of 8 sets in 2 banks, ``8 * 2 * 32 * 4 = 2,048`` words of 36 bits. They fill
four EBRs in 2048x9 true dual-port mode, each holding one 9-bit slice of every
word, rather than 512x36 blocks, which are pseudo dual-port with a single read
port. The lanes read one word per cycle on one port. The other port takes
upload writes and the read-back for the commit CRC, which returns its word 8 ws
cycles after the request.

Transmitter
~~~~~~~~~~~

The transmitter sends a frame only once the whole of it is buffered, so it
never has to stop in the middle of a frame. A layer takes 832 (768) ws cycles,
6.93 µs (6.40 µs), to fill and 839 (775) word cycles including four idle
words, 5.59 µs (5.17 µs), to send. With two buffers, one fills while the other
is sent, and the sent one is free again 1.34 µs (1.23 µs) before the next
layer needs it. That margin is far larger than the few cycles of the crossing,
so two buffers would do. The transmitter keeps four, two users' frames,
which stays within the unit's EBR budget and gives the crossing a whole frame
of slack. Each buffer is 1,024 words of 48 bits, enough for a frame at either
subband count. The four fill 12 EBRs in 4096x4 mode, each holding four bits of
every word, and are read through the EBR output register.

Processing steps
----------------

The four steps are computed on integers, exactly as *Word lengths and
rounding* states. Their purposes and main widths are:

1. Beam selection keeps the eight strongest of 32 beams. The wideband power of
   each beam is summed exactly in 38 bits as the words arrive, in the rx
   domain. After a good CRC the beams are ranked by power, ties going to the
   lower index (*Wideband power and selection*).
2. Combining coefficients. For every subband the coefficient unit forms the
   exact 2x2 Gram matrix of the 2x8 selected channel (35 and 36 bits), scales
   it to 17 bits, takes the principal eigenvector in the better conditioned
   closed form and scales it to 16 bits. The layer-1 vector is its orthogonal.
   The coefficients ``v = H^H x`` are exact in 35 bits. The rank comes from the
   wideband matrix and ``RANK_THRESHOLD`` (*Gram matrix* to *Rank decision*).
   No division is needed anywhere because the quantizer normalizes.
3. Normalization and quantization. Each group of eight coefficients is scaled
   to 16 bits, its strongest coefficient found, and every coefficient coded as
   4 bits of amplitude and 5 bits of phase relative to it, by comparison with
   scaled thresholds (*Normalization and quantization*). The quantizer takes
   one coefficient per cycle. Its compare and lookup loop limits the 90 MHz
   clock, and it may interleave independent coefficients as long as the codes
   stay bit-exact.
4. Weighted sum. The scheduler reads the codes back, the dequantizer table
   turns each into 18+18 bits, and the lanes accumulate eight beams in 40 bits,
   round by ``OUT_SHIFT`` and saturate to 12+12 bits (*Dequantization* and
   *Weighted sum*). A rank-1 user's layer-1 coefficients are zero at the
   dequantizer, so its second frame carries zero weights.

Statistics of the model
~~~~~~~~~~~~~~~~~~~~~~~

The bit-exact model gives the loss of these steps over a synthetic channel of
20,000 users per subband count (run record *Model statistics*, ``make
model-stats`` at ``1660ba3``). The 4+5-bit format costs the same at both
subband counts:

====================================================  =============  =============
Figure of the 4+5-bit format                          24 subbands    26 subbands
====================================================  =============  =============
Layer-0 gain loss, mean and 99th percentile (dB)      0.014, 0.061   0.014, 0.063
Layer-0 coefficient SQNR, mean and 1st percentile     25.8, 18.5     25.8, 18.4
(dB)
Capacity loss of rank-2 users (%)                     0.10           0.10
Rank 2 at ``RANK_THRESHOLD`` 26 (%)                   46.2           47.1
Energy in the 8 selected beams, mean and 5th          89.8, 79.8     89.8, 79.9
percentile (%)
Weight parts saturated at ``OUT_SHIFT`` 25 (%)        0.054          0.055
Frames with a saturated part at ``OUT_SHIFT`` 25 (%)  15.0           15.4
====================================================  =============  =============

The integer rank decision agrees with the floating-point eigenvalue ratio on
every user at both counts. The saturated frames are known issue W8.

Arrival contract and latency
----------------------------

Each user's precoder must leave within 100 µs of its last estimate. We measure
from the last word (the CRC) of the user's estimate frame at the pins to the
last word of its layer-1 weight frame at the pins.

Receiver card contract
~~~~~~~~~~~~~~~~~~~~~~

A period starts with the sync word of user 0's frame. In a period where user
0 sends no frame, it starts where the receiver card's period timing would
have placed that sync word. User ``u``'s slot is the ``u``-th 15.625 µs of
the period. The card relies on these properties of the receiver card, all of
them assumed:

* Every period carries at most one frame per user, in user order 0 to 31,
  and a user that has left the cell sends none. Every frame of a period ends
  before the first frame of the next period starts.
* Consecutive period starts are 500 µs apart within ±1 µs. The receiver card
  takes its period from the radio's timing reference, so the ±1 µs is jitter
  around that period and does not accumulate. Any two starts ``n`` periods
  apart are ``n`` reference periods apart within ±1 µs, and the reference
  period differs from the card's 500 µs by no more than the clock tolerances
  of *Period counter*.
* The frame of user ``u`` ends within its own slot or before it, no later than
  ``(u + 1) * 15.625 µs`` after the period start. Frames may come earlier,
  back to back.
* The frame of user ``u`` ends no earlier than ``u * F + L`` after the period
  start (``L`` and ``F`` of *Period counter*), which is where it ends when
  every earlier frame of the period comes back to back, whether or not those
  users send.
* At least four idle words separate two frames.
* Any ``n`` consecutive frames, across period boundaries too, satisfy the
  burst bound below.
* The forwarded clock runs at 300 MHz within ±100 ppm whenever the link is up.
* The receiver card switches a beam set to a new generation only after the
  host's commit of that generation has been answered ``OK``.

Latency of one user
~~~~~~~~~~~~~~~~~~~

User ``u`` is delayed by four things in turn. The coefficient path takes
``Tc``. The lanes may be busy with a stale job that started just before the
completion arrived, and with fresh jobs of earlier users of the same burst.
Its own job takes ``W``. Finally the transmitter sends the layer-1 frame,
``Ltx``, after a pipeline and crossing allowance ``d`` of 64 ws cycles. Fresh
jobs always go first, so only one stale job can ever stand in front of a fresh
one, and only if it had started before the burst began.

=========================================  ===========  =============
Term                                       24           26, product
=========================================  ===========  =============
``Tc``, coefficient budget                 6.04 µs      6.40 µs
``W``, job time                            12.80 µs     13.87 µs
``Ltx``, layer-1 frame on the link         5.14 µs      5.57 µs
``d``, lane pipeline and crossing          0.53 µs      0.53 µs
``F``, back-to-back frame spacing          10.29 µs     11.14 µs
=========================================  ===========  =============

Suppose frames ``j`` to ``i`` form one busy stretch of the lanes, ``n = i - j + 1``
jobs, and ``e`` is a frame's end time. User ``i`` finishes its job at
``e_j + Tc + W + n * W`` at the latest, so its latency is::

    Tc + W + n * W - (e_i - e_j) + d + Ltx

and the 100 µs requirement holds for every user when every run of ``n``
consecutive frames satisfies::

    e_i - e_j  >=  n * W - B,   B = 100 µs - Tc - W - Ltx - d

``B`` is 73.6 µs at 26 subbands and 75.5 µs at 24. This is the burst bound of
the contract. At the nominal spacing of 15.625 µs the lanes never queue, and a
user's latency is 26.4 µs (24.5 µs), or 40.2 µs (37.3 µs) behind a stale job.

For a burst of back-to-back frames ``e_i - e_j = (n - 1) * F``, so the bound
allows ``n <= (B - F) / (W - F)``, which is 22.9 (25.9). The longest burst that
meets 100 µs is therefore 22 frames at 26 subbands and 25 at 24. Each frame of
a burst adds ``W - F``, 2.73 µs (2.51 µs), to the latency of the ones behind it:

=============================  ======  ======  ======  ======  ======  ======  ======
Burst length                   1       20      22      23      25      26      32
=============================  ======  ======  ======  ======  ======  ======  ======
Last user, 24 (µs)             37.3    85.1    90.1    92.6    97.6    100.2   115.2
Last user, 26, product (µs)    40.2    92.0    97.5    100.2   105.7   108.4   124.8
=============================  ======  ======  ======  ======  ======  ======  ======

After a burst the frames must slow down until the lanes have caught up. For
example, after 22 back-to-back frames at 26 subbands the 23rd frame may end no
earlier than 11.4 µs after the 22nd, and the frames after it no closer than
13.9 µs, one job time, until the backlog is gone. At 24 subbands the 26th
frame after a burst of 25 may end no earlier than 10.4 µs after the 25th, and
the frames after it no closer than 12.8 µs.

Scheduling
----------

The scheduler in the ws domain turns frame events, completions and losses into
jobs. It makes exactly one job per (period, user) for every user that holds
good coefficients, and every job makes one frame per layer.

Its work is a sequence of actions, each one of an expiry written by the host,
a frame event, a completion, the decision of one (period, user), a half grant
or the issue of a job, in that order of priority. The candidates are worked
out in registers over a few cycles. One is chosen once four cycles have passed
without a change of state, and it executes in the next cycle, so at most one
action executes every seven ws cycles. None is chosen in the last five cycles
of a period or the first four of the next, which keeps the period wrap clear
of every action. A burst of 64 decisions, every user of both open periods, is
worked off in about 450 cycles (3.7 µs).

Period counter
~~~~~~~~~~~~~~

The counter holds the period number ``P`` and a phase in ws cycles, counted
from the period start. A period is 32 slots of 1,875 cycles, 60,000 cycles in
all, and user ``u``'s slot spans phases ``1,875 * u`` to ``1,875 * (u + 1)``.
The counter moves to ``P + 1`` by itself at the end of the last slot, so it
free-runs whenever a header is overdue, whether the clock monitor reports a
loss or the data lanes die while the clock runs on. Stale deadlines keep
coming from it either way. Good frame events only correct it, and the header
fields of a frame whose CRC failed are never used.

The corrections use two frame times in ws cycles. ``L`` is one frame on the
link, 1,231 cycles at 24 subbands (1,334 at 26). ``F`` is the spacing of
back-to-back frames with four idle words between them, 1,234 cycles (1,337).
A frame event is taken to reach the scheduler 8 cycles after the frame ends.

==============================================  ===========================================
Good frame event of (``p``, ``u``)              Effect on the counter
==============================================  ===========================================
``p = P``, ``u = 0``, the first such event in   phase set to ``L + 8``
``P``
``p = P``, the first good event after an         phase set to ``u * F + L + 8``
outage
``p = P + 1``                                   moves to ``P + 1``, phase set to
                                                ``u * F + L + 8``, at most 59,992
``p = P`` or ``P - 1`` otherwise                none
any other ``p``, and the first good event       resync: takes ``p``, phase as for
after power-on or a ws reset                    ``P + 1``
==============================================  ===========================================

``u * F + L`` is where user ``u``'s frame ends if every earlier frame of the
period came back to back. That is the earliest the frame can end, so the
deadlines derived from it are late rather than early. A resync counts the
previous period as done, and the users before ``u`` in the new period as lost
unless they were already decided. Nothing is decided after power-on or a card
reset, so the first resync then opens its period like any other, ``P`` and
``P - 1`` included, and that period is reported. After a ws reset ``P`` and
``P - 1`` count as done instead (*Reset of one domain*), and a resync to
``P - 1`` keeps ``P`` done for the counter's return to it.

User 0's frame starts every period, so in normal operation its event loads
the phase once a period, and the counter follows the receiver card's period
starts. Between two loads the counter drifts by 0.1 µs at most, and the next
start may come up to 1 µs early or late (*Receiver card contract*). A load
therefore corrects at most 1.1 µs (132 cycles), and the error never builds up
from period to period. A period whose user-0 frame is lost runs on from the
previous load, which adds one more period of drift.

The deadline nearest to a frame that arrived is the backstop. With starts
501 µs apart and every frame at its slot end, user 31's frame ends 1 µs before
the next start, and its completion comes just after the counter's wrap. In
``make sim-period-starts`` at ``95409b4`` that completion reached the
scheduler at phase 745, 2,255 cycles before the backstop. Every load
corrected the counter by 126 cycles at most and left the phase 7 or 8 cycles
behind the start at the pins, with starts 499 and 501 µs apart in turn, and
also with 24 starts in a row 501 µs apart, which goes beyond the contract.

The counter free-runs through an outage (*Deadlines and lost users*) and
drifts by up to 0.1 µs per period against the receiver card, so after 100 ms
it can be 20 µs early. The first good event after the outage therefore sets
the phase even when it is not user 0's, which makes the deadlines late again.
The load can move the phase back, but it never changes ``P``, so no
(period, user) is decided twice. An event of ``P - 1`` loads nothing, because
that would take the counter back a period.

Comparisons of period numbers are modulo 2\ :sup:`16`, where ``a`` is older
than ``b`` when ``b - a`` lies in 1 to 32,767.

Deadlines and lost users
~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler keeps the current and the previous period open. Every
(period, user) in them is decided exactly once, fresh or stale, and a user
without good coefficients is decided without a job. A (period, user) goes
stale as soon as its frame is known lost:

* The users strictly between two consecutive good frame events, in
  (period, user) order, are lost as far as they belong to the two open
  periods. Bad-CRC events are discarded whole, since their headers cannot be
  trusted.
* A good frame that was dropped because no buffer slot was free loses its own
  user.
* A completion names a beam set and generation with no committed bank.

As a backstop, every user of ``P - 1`` still undecided goes stale at phase
3,000 of ``P``, 25 µs after the period start.

An outage starts when the link is lost (``link_up`` low or rx in reset) or
when no good frame event has arrived for 22,346 cycles, 186.2 µs at 24
subbands (19,153 cycles, 159.6 µs at 26). It ends with the next good event.
The silence limit is ``60,000 - 31 * F`` cycles plus 5 µs, the longest gap
between good frames of a period whose other frames come back to back. During
an outage, user ``u`` of period ``p`` also goes stale when the phase of ``p``
reaches its own deadline::

    D(u) = (u + 1) * 15.625 µs + 25 µs        (1,875 * (u + 1) + 3,000 cycles)

Phases past 500 µs count on into the next period, so users 30 and 31 reach
theirs 9.4 µs and 25 µs after the next start.

The deadline is a user's own slot end plus 25 µs, so during an outage a user's
stale job is released only after its own frame could have arrived and been
processed. Stale jobs therefore cannot take the turns of users whose frames
still arrive intact when the link comes back. The 25 µs covers ``Tc``, a wait
of one job for a store half and the ±1 µs jitter of the period start,
6.04 + 12.8 + 1 = 19.8 µs at 24 subbands and 6.4 + 13.9 + 1 = 21.3 µs at 26.
For the same reason an outage declared during a legal gap does no harm. The
backstop gives the last user the same 25 µs after its slot.

These limits follow ``PERIOD_CYCLES``. The silence limit is
``PERIOD_CYCLES - 31 * F + PERIOD_CYCLES / 100``, and the backstop and the
deadline delay are ``PERIOD_CYCLES / 20``. A period too short for 32 frames
back to back occurs only in the simulation builds, such as the CI build with
4 subbands and 2,400 cycles (32 * 210 = 6,720 cycles), where the formula
would go negative. There the silence limit is half a period plus 1 %
(1,224 cycles), above the 1,200-cycle gap that one lost frame leaves between
the four evenly spread users of those cases. A frame in those builds is
longer than a slot and always ends after its user's deadline. So when a
silence outage was declared before that deadline, the frame that ends the
outage finds its user already stale, and its completion is dropped and
counted in ``RX_DROPPED``.

Jobs
~~~~

A fresh job is made when a completion is accepted. It is accepted when its
(period, user) is still undecided in one of the two open periods. Otherwise
it is late or a duplicate, even if the stale job made for it has not started,
and it is dropped and counted in ``RX_DROPPED``. A completion whose
generation has no committed bank also counts there, and its (period, user)
goes stale. An accepted completion makes its half the user's last good
coefficients, together with the beam set, bank, generation, rank and selected
beams.

A stale job is made when a (period, user) is decided stale and the user holds
good coefficients. It reads the user's last good coefficients and their bank,
and its frames carry the period it stands in for and the stale flag. A user
with no good coefficients since power-on gets no job and sends nothing.

Each user has at most one waiting job, and one more may be presented to the
lanes or running:

* A new fresh job replaces the user's waiting job. A replaced stale job counts
  in ``STALE_DROPPED``. A replaced fresh job is not counted. It needs a user's
  next completion before its previous job has started, which the arrival
  contract never gives.
* A new stale job replaces a waiting stale job, which counts in
  ``STALE_DROPPED``. While a fresh job of the user waits, the stale job is not
  made and counts in ``STALE_DROPPED`` instead.
* Deciding a user's current period while its previous one is still open closes
  the previous one without a job, which counts in ``STALE_DROPPED`` for a user
  with good coefficients. A resync also closes periods without jobs for their
  undecided users, but counts nothing.

The next job is the oldest waiting fresh job, and only if there is none the
waiting stale job of the oldest period and, within it, of the lowest user. A
waiting stale job is dropped only when a new job of its user replaces it. For
a user with good coefficients that happens when its next period is decided,
and those decisions come in the same order, users left to the backstop aside,
so the stale jobs are served by their deadlines. A user left to the backstop
is decided after the higher users of its period, so its waiting stale job of
the period before can go ahead of jobs due earlier. Its own deadline is then
the backstop, a period after the outage deadlines, and it still starts in
time (the backstop case of the scheduler's unit test). A decision that makes no
job, because the user's coefficients have expired, leaves the waiting job,
and it runs.

The scheduler forms a waiting stale job's age from the low two bits of the
period it stands in for and of the counter's period, and sorts the jobs into
those two or more periods old, one period old and of the current period. A
user with good coefficients has its waiting job served or replaced within two
periods, so for these jobs the two bits tell the periods apart. A job that an
expired user leaves waiting for four periods or more would count as newer
than it is, which only moves it among the stale jobs. A resync loads the
counter with the receiver card's new numbering, and the jobs still waiting
from before it get ages that say nothing of their deadlines. For example,
when a good event of period 0 arrives while the counter stands at 5,000, the
resync decides users 0 to 2 of period 0 lost. The waiting jobs of 5,000, for
users 3 and up, count as jobs of the current period like those of period 0,
and go after them by user number, although their deadlines have passed. Every
job from before the resync still runs, or is replaced by its user's next job
and counted in ``STALE_DROPPED``, as at any other time, so each user still
gets a stale precoder for its newest decided period. Only the order of the
jobs around the resync is off, and a resync already closes its previous
period without jobs, so we accept it (*Known issues*, W19). The lanes give
only four or five stale turns a period at the nominal cadence, so after a
resync that leaves more stale jobs waiting, some are replaced and counted
whatever the order (the resync case of the scheduler's unit test).

A stale job is offered only when the lanes are idle or hold one job with at
most 32 cycles left, so a completion that arrives while a job runs still goes
ahead of it. The lanes take the next job in the last issue cycle of the
current one, so jobs run back to back. A stale job for an older period can
therefore never follow the user's first fresh job.

The 32 cycles are the stale-job lead (``STALE_LEAD_CYCLES``). An issue chosen
in the first cycle of the lead is presented three cycles later, and it must
be presented by the last issue cycle of the running job, so a quiet engine
needs 5 cycles and the lead leaves 28 cycles in which the issue can be
chosen. Every other action chosen in that time holds the issue back by seven
cycles, one chosen just before it by six, and a period wrap by nine. 32
cycles therefore cover a wrap and one other action, or three other actions,
after the tail of an earlier one (6 + 9 + 7 = 22 and 6 + 3 * 7 = 27, both
within 28). Which stale job goes is worked out from state that the quiet rule
holds steady, and only the lane state reaches the issue in a single register
stage, so the stale order takes none of these cycles. A shorter lead such as 8
lets a single action in the window start the stale job late, which leaves the
lanes idle for up to seven cycles. The price of the lead is that a completion
arriving in those 32 cycles waits behind the stale job, which adds at most 32
cycles (0.27 µs) to that user's latency. The longest bursts of the latency table above, 97.6 µs and 97.5 µs,
keep that margin.

A completion and the start of the same user's waiting job are separate
actions, so they never fall in one cycle. If the start comes first, the new
fresh job waits behind the job that started. Otherwise it replaces the waiting
one. Either way the new job is kept.

Coefficient store halves
~~~~~~~~~~~~~~~~~~~~~~~~

Before writing, the coefficient unit asks for a half of the user's store. The
scheduler grants the half that does not hold the user's last good
coefficients (half 0 for a user without any), once no presented or running
job of the user reads that half. A job reads its half until ``job_done``. Such
a job started before the user's last completion moved the last good
coefficients to the other half, so the wait is at most one job time. A waiting
job holds no half, because it takes the user's last good half when it is
presented.

A user's next grant also waits until its previous grant has ended in a
completion, accepted or dropped, or until the coef domain has been reset,
which clears every such wait. A half granted but never completed just stays
free, so the last good coefficients are never overwritten.

Beam banks
~~~~~~~~~~

Every set has two banks, and each bank is empty, open for a generation, or
committed for a generation. A frame header names a set and a generation, and
at completion the scheduler looks up the committed bank of that set with that
generation. At most one can match, because a new generation must be newer than
any opened before in its set. The bank is stored with the coefficients, so
fresh and stale jobs alike read the beams the estimates were made with.

A bank is referenced while any user's last good coefficients that have not
expired (*Coefficient age*), or any waiting, presented or running job, refer
to it. A job's reference lasts until ``job_done``, when its last beam-table
read has left the lanes. An open is refused with ``BUSY`` while its bank is
referenced, so opening never destroys last good precoders. The open holds completions back for 80 ws cycles before
it decides, which is long enough for the bank of every completion accepted
before it to show in the references, and applies its decision one cycle later
while completions are still held. So no completion is accepted between the
check and its effect.

The banks named by stored coefficients are gathered one user a cycle, so
coefficients that expire, by age or by an ``EXPIRE`` write, leave the
references within two scans of the 32 users, at most 70 ws cycles. An expiry
only takes references away, so an open needs no hold against it. No job made
after an expiry reads the bank of the expired coefficients, because no stale
job is made from them and a fresh job names the bank that its own completion
found committed. An open that decides while the expired coefficients still
show answers ``BUSY``, which is safe. An open taken in the cycle the expiry
executes, or later, decides after its 80-cycle hold, when they are gone.

A frame whose generation has no committed bank when its coefficients complete
is dropped and its user goes stale, so a buffered frame never reads a bank
that was opened and overwritten after it arrived. An open bank is never read
by any job, and an upload write never meets a job on the same bank. At most
one bank on the card is open. An accepted open closes any other open bank,
which aborts that upload and leaves its bank empty.

A commit reads the bank back, one word every two ws cycles, and checks its
CRC. That takes about 4,100 cycles (34 µs), during which later requests wait.
The host-visible rules are in *Interface*, Beam-set upload.

Two Murphi models in ``model/murphi`` check these rules and are run by ``make
model``, outside CI. One covers the upload messages between hosts and the card
over a channel that loses, repeats and reorders them, with the host rules of
*Interface*, Beam-set upload. The other covers the scheduler and the lanes
cycle by cycle while an open, a commit, completions, stale deadlines and a
coef reset land. They settled the rules above that go beyond the plan: a job's
reference lasting until ``job_done``, no completion between an open's check
and its effect, the grant sparing the last good half and waiting for the
previous grant, and a completion never losing a queue entry. Both are kept
small, one set and two beams in the message model, two users and two periods
in the pipeline model, which has no period counter, outages or ws reset.
*Upload protocol models*, What the models leave out, lists the rest.

Coefficient age
~~~~~~~~~~~~~~~

A user that leaves the cell stops sending frames, and without a limit its
last good coefficients would reference their bank for as long as the card
sends its stale precoders, until power-on. Every upload of that bank would
be refused with ``BUSY``. So a user's last good coefficients expire once
they are older than ``AGE_LIMIT``, 64 counted periods.

A period counts when the scheduler took at least one good frame event in it
(a good frame dropped for want of a buffer slot included). A period ends at
the wrap of the counter or at a good event of the next period. A resync ends
no counted period, and a ws reset forgets whether the current period had a
good event. A user's age is the number of counted periods that have ended
since its last accepted completion. Every accepted completion sets it to
zero, and the coefficients expire when it reaches 65. Ages and the expired
flags are retained state.

Expired coefficients count as none for jobs, reports and bank references. The
user's decisions make no stale job and count nothing in ``STALE_DROPPED``,
and the report shows it without good coefficients. A stale job already
waiting when the coefficients expire is left by those decisions and runs, and
its bank stays referenced until its ``job_done``. It is dropped only if the
user's next accepted completion replaces it before it starts, which counts in
``STALE_DROPPED`` as for any replaced stale job. The stored codes and their
half are kept, so the grant for the user's next completion still spares that
half. The next accepted completion makes a fresh job and restarts the age at
zero. A completion that names no committed bank is dropped as before and
renews nothing.

For example, user 29 sends its last good frame in period 1,000 and the other
users go on sending. Its completion is accepted in period 1,000, and the
periods 1,000 to 1,064 end with good frames, so its age reaches 65 at the
end of 1,064. It gets stale jobs for periods 1,001 to 1,064 and none from
1,065. The report of 1,064, built in 1,065, shows that stale job and bit 3
clear. An open of the bank is answered ``BUSY`` up to the end of 1,064 and
``OK`` from then on, once no waiting or running job reads the bank, which is
32 to 32.5 ms after the last good frame. A user whose completion is accepted
only after its period ended, such as user 31 at the nominal cadence, gets
one stale period more.

No period counts while no good frame arrives, so an outage of any length,
with the link lost or silent, expires nobody, and the card sends stale
precoders through it for as long as it lasts. Only the periods in which the
link was lost and in which it came back can count, and only when a good
frame arrived in them. A user whose own frames are lost while others arrive
does age, whatever the cause (bad CRCs, no free slot, an unknown generation).
If every user stops sending while the link stays up, nothing ages, and the
bank stays referenced until a good frame arrives, the host expires the
coefficients or the card is reset at power-on.

The host can expire one user's coefficients, or every user's, at once with a
write of ``EXPIRE`` (*Interface*, Coefficient expiry). This is how the bank of
a user that has left the cell is freed while no frames arrive to age it. The
write reaches the scheduler through the register file's ws port, which already
carries the counter clears, and the scheduler holds it as it holds a frame
event or a completion. It then executes as an action of its own, ahead of
every other action. The action sets the expired flag of the user, or of every
user, and changes nothing else. Ages, stored codes, halves and waiting jobs
stay as they are, so from then on the coefficients are handled exactly as if
they had aged out. A user without good coefficients, or with expired ones, is
left as it is. A write made while ws is in reset is lost, because the register
file answers for a domain in reset itself and passes nothing on, so the host
writes it again (*Interface*, Where requests meet). An SPI write takes at
least 4 µs, so expiries come far apart. One that falls in the stale-job lead
of *Jobs* is one more action there and can leave the lanes idle for up to
seven cycles.

A completion and an expiry are separate actions, so they never execute in one
cycle. A completion accepted before the expiry makes its fresh job, which is
kept and runs, and the coefficients it brought are then expired. A completion
accepted after it renews the coefficients as usual. When the expiry and the
completion reach the scheduler in the same ws cycle, the expiry goes first by
its priority, and the user keeps the new coefficients. An expiry never
withdraws a job, so the start of the user's job comes out the same before or
after it. The job runs, and its bank stays referenced until its ``job_done``.

For example, user 12, the only user whose coefficients name bank 1 of set 2,
leaves the cell in period 3,000, and so do all the others, while the link
stays up and carries idle words. Nothing ages, and an open of that bank
answers ``BUSY``. The host writes 12 to ``EXPIRE``. Within 1 µs of the write
the expiry executes, and user 12 gets no further stale jobs. Its stale job for
the current period, if one waits, still runs, and once that job's ``job_done``
has passed, the bank leaves the references within 70 ws cycles. The host's
next open of the bank then answers ``OK``.

Ages and expired flags change only at the wrap of the counter, when no action
executes, in an accepted completion or an expiry action, or in the cycle after
a forward event, and the quiet rule counts each of these as a write. Every
decision is therefore worked out from the ages in force when it executes. A
waiting job of an expired user keeps its bank in the references until it
issues, when the in-flight list takes it over, so the references never show
the bank free while a job will still read it. ``AGE_LIMIT`` is the scheduler's
build parameter ``AGE_LIMIT_PERIODS`` and not a register. The pipeline model
has no ages, and the unit testbench covers the expiry, with a stale job still
waiting, instead.

Report
~~~~~~

The report of period ``P - 1`` is built once every user of ``P - 1`` is
decided after the backstop, that is 25 µs into ``P`` or a few hundred cycles
later. It shows for every user the kind and rank of the job made for
``P - 1`` and not replaced by then, and whether the user holds good
coefficients. A replacement after that point is not reported. No report is
built for a period cut short by a ws reset or for a period that a resync
closes. The period that a resync enters is reported unless a ws reset cut it
short. A report that the Ethernet side has not taken by the time the next one
is built is replaced by it.

Clocks
------

All clocks except the two forwarded receive clocks come from one 25 MHz 3.3 V
oscillator that enters on the upper-right PLL input in bank 1. The clock
monitors and the reset and recovery sequencer run on that reference directly,
not through a PLL, so they keep working whichever PLL or link they watch is
lost. The weight link has its own PLL, so losing its lock never stops the logic
that holds retained state.

===============  ============  =========================================================
Domain           MHz           Source
===============  ============  =========================================================
ref              25            oscillator, no PLL
rx edge / rx     300 / 150     ``est_clk`` on PCLKT6_0, ECLKSYNCB, CLKDIVF divide by 2,
                               no DLL, every lane centred by its own DELAYF
coef             90            core PLL CLKOS
ws               120           core PLL CLKOP
tx edge / tx     300 / 150     tx PLL CLKOP, ECLKSYNCB, CLKDIVF divide by 2, bridged
                               across banks 2 and 3
eth rx           125           ``rgmii_rxc`` on PCLKT1_0
eth tx           125, 125 at   Ethernet PLL CLKOP for data, CLKOS shifted by 90° (2.0 ns)
                 90°           for ``rgmii_txc``
reg              50            Ethernet PLL CLKOS2
===============  ============  =========================================================

==========  ========  ======  =========  ======================================  =======
PLL         CLKI_DIV  PFD     CLKFB_DIV  Outputs (divider, MHz)                  VCO
==========  ========  ======  =========  ======================================  =======
core        5         5 MHz   24         CLKOP 6, 120. CLKOS 8, 90.              720 MHz
tx          1         25 MHz  12         CLKOP 2, 300.                           600 MHz
Ethernet    1         25 MHz  5          CLKOP 6, 125. CLKOS 6, 125 at 90°.      750 MHz
                                         CLKOS2 15, 50.
==========  ========  ======  =========  ======================================  =======

The rx row departs from the clock plan of the *Combiner architecture*, which
shifted the forwarded clock by 90° with DDRDLLA and DLLDELD. nextpnr 0.11.1
rejects DLLDELD (run record *Pinout proof*), so that shift is not built. The
forwarded clock drives the edge clock directly, and each of the nine lanes,
the frame lane included, passes its own DELAYF, which the receiver trains to
the centre of the lane's eye. The delays have no DLL compensation, and the
estimate-link budget below pays for that.

The VCO is ``PFD * CLKFB_DIV * CLKOP_DIV`` with internal feedback from CLKOP
(``FEEDBK_PATH`` ``INT_OP``), which keeps the loop off general routing, and all
three lie in the 400 to 800 MHz range of the *ECP5 and ECP5-5G Family Data
Sheet*, sysCLOCK PLL Timing. The 90° shift of the Ethernet transmit clock is
1.5 VCO periods, which the PLL reaches exactly with its phase settings in
steps of an eighth of a VCO period.
The core PLL feeds both coef and ws, but every crossing between them is still
treated as asynchronous.

Every signal between domains goes through one of the crossing cells of
*Internal interfaces*. A port or crossing on a divided clock (rx and tx 150)
is timed on that divided clock. Every crossing, with its bound on routed
skew, is listed in *Clock crossings*.

Clock networks
~~~~~~~~~~~~~~

Every register clock pin must be reached over the global network (a DCC, the
quadrant clock, the spine, a tap and a branch) or over a bank's edge clock.
General routing would give a single flip-flop a clock delay of its own, and
nextpnr reports no clock delay at all, so such a skew would go unseen. ``make
clock-check`` (``clock-check-seed-N`` for the other seeds) reads the routed
design and follows each clock pin of every flip-flop, distributed RAM, block
RAM, multiplier and I/O register back through the routing that nextpnr records
in the net's ``ROUTING`` attribute, and through the clock buffers to the PLL
or the pin. Each wire is classed by its name in the Trellis database:

==================  ===============================================================
Class               Wires (examples)
==================  ===============================================================
Global network      ``G_`` names (``G_HPBX0700``, ``G_VPTX0700``, ``G_ULPCLK7``,
                    ``G_CLKI_LDCC4``), the tap drives ``L_HPBX`` and ``R_HPBX``
Edge clock          ``BNK_ECLK0``, ``ECLKA_IOLOGIC``, ``JECLK0``, ``SYNCECLK0``,
                    ``ECLKI_ECLKSYNC0``, the clock divider's input and output
Pad and PLL         ``JPADDIA_PIO``, ``JINCK``, ``JCLKOP_PLL``, ``CLKI_PLL``,
                    ``REFCLK0``
Tile clock entry    ``CLK0``, ``MUXCLK1``, ``CLK1_SLICE``, ``WCK0_SLICE``,
                    ``JCLKA_EBR``, ``JCLK0_MULT18``
General routing     spans (``H01E0101``, ``V06S0303``), CIB signals (``JF0``,
                    ``JQ0``, ``JD7``), bounce wires, ``JDIA``
==================  ===============================================================

A clock net fails when any of its pips starts or ends on general routing or on
a wire of no class, when a clock pin is not on its routing, or when a branch
has no tap on its row. nextpnr leaves gaps in the record where the fixed
wiring of the global network joins the row clock to the spine, the spine to
each tap and the tap to its branches. A trace may therefore end on a global
wire, and the check then asks for the tap of the branch's row and the spine of
the tap's column on the same net.

nextpnr 0.11.1 promotes the ten clocks that reach registers to globals, but
its global router gives a clock that also reaches a block RAM, multiplier,
PLL or edge-clock input only one of globals 0 to 7, and passes over it without
a message when none is left. It takes its own buffers newest first, the
smallest clocks first, and a clock that reaches flip-flops and I/O registers
only still takes the lowest free global. Seven of our clocks need one of the
eight (ws, coef, rx, tx, rgmii_rxc, the reference and ``est_clk``). The three
that do not (eth tx, its 90° copy and reg) therefore have DCCA buffers in the
netlist (``bfw_clocks``), which nextpnr routes after its own, on globals 7 to
9. In release 1.0 they had none, took three of the eight, and ws and coef
were left with no routing at all (run record *Clock networks*, known issue
T5).

The reference pin A24 is the upper-right PLL's dedicated input, not a clock
input pin, and the pinout is frozen. The reference therefore reaches its DCC
over about 15 general pips, and from the DCC on its 297 flip-flops and the
core and Ethernet PLL inputs are on the global network. The detour is common
to every register of the domain, so it adds insertion delay but no skew. The
PLL's ``REFCLK`` output would reach the DCC without it, but nextpnr finds no
route for it. The check lists this pad entry by name and still applies its
other tests to it (known issue T6).

``make pin-probe`` places the pinout with a load on every clock as the design
has them and ends in the same check, in about a minute of CI. On the
26-subband design every clock net is on the network apart from the listed
pad entry (run record *Clock networks*).

Hold
~~~~

nextpnr checks hold with the least cell and routing delays, but gives every
global net no delay, so its check assumes that a clock reaches all its
registers at once. ``make clock-check`` also derives the smallest hold margin
of every clock from the SDF that ``make crossing-delays`` writes for the run.
The margin is the earliest arrival from a register of the same clock, without
clock delay, less the capture's largest hold time. On the release 1.0 routing
it is the same on all four seeds, and the first 26-subband run with every
clock routed gives the same smallest margin (run record *Clock networks*):

=====================================================  ==========  ==========
Path                                                   Hold (ns)   Margin (ns)
=====================================================  ==========  ==========
Flip-flop to block RAM address, tx_clk and ws_clk      0.086       0.317
Flip-flop to flip-flop, smallest of the other clocks   0.231       0.359
=====================================================  ==========  ==========

Hold is therefore met as long as the clock of two connected registers of one
domain arrives less than 0.317 ns apart. The *ECP5 and ECP5-5G Family Data
Sheet* gives the skew of the primary clock network within a device in its
External Switching Characteristics, but no text of that table could be found
for this document, so the figure is not given and the comparison stays open
(known issue A3).

Resets
------

Every reset is generated in the ref domain and reaches each domain through a
reset bridge, asserted at once and released on that domain's clock. The tx
reset alone is asserted three ref cycles later, once the weight link is muted
(*Weight link stop*). A reset is held for at least 16 ref cycles (640 ns). A
crossing is cleared at both ends while either side is in reset and reopens only when both are out of reset, so
no port accepts a transfer while the logic behind it is in reset.

Reset sources
~~~~~~~~~~~~~

* Power-on reset holds every domain from the end of configuration, and from
  any time ``card_reset_n`` is low for 4 ref cycles or more, until 1,024 ref
  cycles (41 µs) after the reference runs and ``card_reset_n`` is high again.
  ``phy_reset_n`` stays low for 10 ms after it (assumed PHY requirement).
* A PLL that loses lock holds the domains it clocks in reset until its lock has
  been steady for 10 µs.
* The clock monitors hold rx while the estimate clock is absent and eth rx while
  the RGMII receive clock is absent. A monitor counts the monitored clock in
  windows of 32 ref cycles (1.28 µs), 384 edges of the 300 MHz estimate clock
  or 160 of the 125 MHz RGMII receive clock being nominal. A window with less than half or more than one and a half
  times the nominal count means the clock is absent. Eight good windows in a
  row (10.24 µs) mean it is back.
* The reset bits in ``CONTROL`` reset rx, coef, ws, tx or eth alone.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

===========  ===============================================================
Domain       What a reset of this domain alone does
===========  ===============================================================
rx           Abandons the frame being received, which leaves no event, so
             its user is found lost from the next gap or its deadline. Clears
             framing, CRC, beam power and the rx counters. The coef side takes
             back the buffer slot being written. The trained lane delays are
             kept, and the edge clock keeps running. The link counts as lost
             (``LINK_LOSS`` and the link-lost interrupt). On release the lanes
             align again and frames are received from the next sync word,
             and the link-up interrupt follows. Meanwhile the period counter
             free-runs. After a reset inside a frame the lanes can align on
             the rest of it, where an estimate word equal to the sync word
             starts a false frame. It fails its CRC (``RX_CRC_ERR``) and can
             take in the next frame's sync word, which loses that frame
             (*Interface*, Estimate frame).
coef         Abandons every selection and coefficient computation in flight.
             Those users get no completion and go stale at their deadlines.
             All six buffer slots become free. While coef is in reset the
             receiver finds no free slot, so its frames are dropped and their
             users go stale at once. Stored codes and last good coefficients
             are untouched. ``RANK_THRESHOLD`` is sent again on release.
ws           Abandons the running and waiting jobs (the transmitter discards
             the partial frame) and aborts the open upload, which leaves its
             bank empty. Upload requests waiting on the Ethernet side are
             dropped. Clears the per-user job state, the pending half grants
             and their waits, the period phase, the ws counters and the
             Ethernet part of ``UPLOAD_REFUSED``. Keeps the retained state
             listed below and the period number. On release periods ``P``
             and ``P - 1`` count as done, so no (period, user) is sent twice
             and neither is reported. The counter free-runs from phase zero
             until the first good frame resyncs it, and precoders start
             again with the next period.
tx           Mutes the weight link and cuts the frame being sent after a
             whole word, then stops the edge clock and holds the pins low.
             After a tx PLL loss whose clock stops before the mute acts, the
             pins hold some level until the PLL locks again, and the restart
             can send part of a word (*Interface*, under Weight link through
             a tx reset). The weighted sum runs on at its normal rate and its
             weights are discarded while the crossing is closed. The edge
             clock starts again five ref cycles and two or three words
             before the release, and idle words are sent from the release.
             Sending starts with the next whole frame that the weighted sum
             begins after the crossing reopens. Clears ``TX_FRAMES``.
eth          Resets eth rx and eth tx together. Abandons frames being received
             and sent, aborts the open upload and drops the replies and
             reports in its crossings. A report still held on the ws side
             goes out after the reset unless the next one replaces it.
             Requests arriving meanwhile get no reply, and the host repeats
             them. Clears ``ETH_RX`` and ``ETH_RX_ERR``, not
             ``UPLOAD_REFUSED``. The first frame after the reset leaves no
             sooner than 12 byte times after it.
reg          Reset by power-on, and while the Ethernet PLL is out of lock,
             which stops the reg clock. Configuration, ``IRQ_STATUS`` and
             ``IRQ_ENABLE`` are kept. An SPI transaction under way when reg
             leaves reset is ignored until ``spi_cs_n`` rises. The lock loss
             is raised in ``IRQ_STATUS`` when reg returns.
ref          Reset only at power-on.
===========  ===============================================================

Weight link stop
~~~~~~~~~~~~~~~~

No documentation we found says what an ODDRX2F keeps over a stop of its
edge clock, or sends when the clock starts again. We read the contents and
the interface timing (section 5.13) of the *ECP5 and ECP5-5G High-Speed I/O
Interface* technical note, and the ECLKSYNC section (2.3.7) of the
*OpenLDI/FPD-Link/LVDS Receiver Interface IP* user guide. Our model keeps its
last word and can send its second half again at the restart. So before the
edge clock stops, we give every serializer enough zero words that whatever
it keeps is zero.

Every source of a tx reset sets a mute in the ref domain, which crosses to
tx through two flip-flops and reaches the transmitter's output register two
or three words later. The edge clock stops three ref cycles after the mute
is set. The tx PLL runs from the 25 MHz reference, so a ref cycle is exactly
six words, and the lead is 18 words, of which 15 to 17 are muted at the
transmitter.

The first six muted words keep the forwarded clock running with frame and
data low. A receiver that deserializes on the forwarded clock needs a word
or two of further edges to deliver its last word, and a receiver like ours
declares the link lost after two words without the frame clock, so six
words give the card both with margin. The clock pair then goes low as well,
and the remaining 9 to 11 muted words, at least eight of which reach every
serializer before the stop, leave the clock serializer's word zero too. The
restart therefore puts no edge on the clock pair, and the card sees one
clear end (frame clock lost, then the clock lost) and one clear start. We
chose this over muting all pins at once, which would leave a receiver's last
word waiting for edges that come only after the release, ahead of the idle
words. A lead of three ref cycles is the largest that the two-bit lead
counter takes, and it delays the tx reset by 0.12 µs, so a ``CONTROL``
request holds tx for 25 ref cycles where it held it for 28.

A lock loss takes the same lead. If the PLL's clock still runs when the loss
is seen, the card gets the same clean end. If it has stopped, waiting
changes nothing at the pins, and the reset follows 0.12 µs later inside a
hold of at least 10 µs.

After the release the first frame is one that the weighted sum begins once
the crossing has opened again, since every frame started before is
discarded. It is written at one beat of eight words every eight ws cycles at
most, ``32 * NSB`` ws cycles in all, before its commit count crosses. At
1.25 words per ws cycle that is ``40 * NSB`` words, and the crossing's
reopening and the transmitter's pipeline add a few more, so the card has
more than ``40 * NSB`` idle words (1,040 at 26 subbands) to align in.

Retained state
~~~~~~~~~~~~~~

Power-on reset alone clears the retained state:

* the configuration registers,
* the state and generation of every beam bank and the newest generation of
  every set,
* the good-coefficient flag of every user, with its last good half, beam set,
  bank, generation, rank, selected beams and age,
* the period number,
* the trained delay of every estimate lane, which a clock absence also drops
  (*Link loss and recovery*),
* ``LINK_LOSS``.

The contents of the beam tables and of the coefficient store are not cleared.
They are never read before they are written, because an empty bank is never
named by a job and a user without good coefficients gets none.

Link loss and recovery
----------------------

The estimate link is lost when the clock monitor reports the clock absent, when
the frame lane reads other than ``1100`` in two words in a row, or when a word
between frames is neither idle nor a sync word. A loss drops the frame in
progress and counts in ``LINK_LOSS``, and the receiver realigns. The period
counter free-runs as soon as a header is overdue, whatever the cause.

Once the clock has passed eight good monitor windows, the sequencer runs the
ECP5 edge-clock start sequence on the reference clock. It stops ECLKSYNCB,
resets CLKDIVF and the IDDRX2F cells, releases them and starts the edge clock
again, four ref cycles a step, 0.64 µs in all. There is no DLL to wait for.
The sequence runs at power-on and after every clock absence, and it holds the
rx side in reset and drops the trained lane delays, so the lanes are always
trained again when the clock returns. We do this because a refitted receiver
card can bring a new clock-to-data skew on all nine lanes. Training removes a
common skew, but the old delays would sample 0.3 ns off centre after a
0.3 ns change, which turns the 49 ps margin of *Estimate link in* into
−251 ps, and a typical part would still align and pass the CRC on them.

After an rx reset from the register bus, and after a loss with the clock
running (dead lanes, a broken idle or frame-clock pattern), the receiver
aligns at once with the delays it kept. So does a clock stop too short for
the monitor to report, which is any stop under 0.64 µs and one of up to
1.28 µs that straddles two monitor windows.

Lane training
~~~~~~~~~~~~~

Training sweeps the DELAYF of all nine lanes together from tap 0 to tap 96 in
13 steps of eight taps. At each step every lane is found stable, with one
rotation of ``1100``, or unstable, or the step is unknown. At the end each lane
is placed at the centre of its eye nearest tap 24.

What a lane reads depends on where its transitions fall. A lane whose
transitions come within the sampling window and jitter of its sampling edge,
0.394 ns either side or a band of 0.788 ns in every unit interval, is inside
its transition band and reads those bits at random. On idle words a lane
has a transition every two bits, so inside its band it reads two bits of
every idle nibble at random, the two next to its transitions, and the other
two as they were sent. Outside its band the lane is inside its eye and reads
every bit as sent. The eye is therefore at least a unit interval less the
band wide, 0.879 ns or 35 taps (33.6 taps with the ±20 ps of edge jitter
that the rx unit testbench adds).

The sweep makes three tests on every raw word, each on a lane's last three
raw nibbles, on this word or on the word before:

* A lane is steady when the three nibbles are one and the same rotation of
  ``1100``.
* A lane is half steady when one pair of alternate bits is complementary and
  the same in all three nibbles, as it is in every rotation of ``1100``.
* A word is a gap word when all eight data lanes are half steady on it, and
  an idle word when at least two of them are steady as well.

Every lane is half steady on idle words at any tap, inside its band too,
because the pair of bits away from its transitions reads as sent. The hold
over two words lets lanes whose bit offsets differ pass on a common word. At
one tap the data lanes lie within 2.0 ns of each other (the skew bound of
*Estimate link in*), 1.2 unit intervals, so their bit offsets take at most
three neighbouring values, and then every gap of four or more idle words has
at least one word on which all of them hold idle nibbles in all three places.
That word is a gap word, and every lane inside its eye is steady on it. At a
step where at least two data lanes are inside their eyes, every gap
therefore brings an idle word, whatever the other six lanes read. A
bit-level model of the sampler and the tests (``make rx-idle-model``) found
no exception over random offsets within three values, random lanes in their
bands and gaps of four to eight idle words. Without the hold it finds many.

Estimate words pass the tests by chance. For random words:

===================================================  ======================
Event, per word                                      Probability
===================================================  ======================
One lane steady                                      1.9·10\ :sup:`-3`
One lane half steady                                 0.106
Gap word                                             1.6·10\ :sup:`-8`
Idle word                                            1.4·10\ :sup:`-10`
Idle word of the former test (six of eight steady)   4.0·10\ :sup:`-10`
===================================================  ======================

After each move the lanes settle for eight words. The step then takes the
idle words of one gap, at most three, and a data lane is stable when it is
steady on any of them, always with one rotation, and unstable otherwise. So
every lane inside its eye is stable, and an unstable lane is always inside
its band. A lane inside its band is still stable on about one step in
eleven, with the rotation of either neighbouring eye. The frame lane carries
the idle nibble in every word, so it is judged on every word of the step
instead, frames included, and is never unknown. The sweep pauses while a
frame passes and resumes in the next gap.

A step whose gap passes without an idle word is unknown for every lane, and
so is a step that sees four gap words running without one. This needs seven
or eight data lanes inside their bands at once, as on a length-matched board
at its common transition. An unknown step ends with its gap like any other
step, so it costs no time. A step that joins a gap late waits for the next
one. A step that sees no gap within 2,048 words (13.7 µs) is unknown as
well, which happens only on a link without idle gaps. Within the skew bound
each lane is inside its band at no more than eight of the 13 steps, and an
unknown step takes seven lanes, so at most nine steps are unknown.

A run of stable steps with one rotation that spans at least 16 taps is an
eye. Unstable and unknown steps both end a run, so that a step read by
chance beyond an unknown step cannot stretch it. A lane without such an eye
takes a hidden eye instead, a run of unknown and stable steps between two
unstable steps or the ends of the sweep that contains an unknown step and
spans at least 16 taps. That is how the eye of a lane shows when the other
seven data lanes sit inside their bands across it. Each lane is set halfway
between the first and last step of its eye nearest tap 24. An eye's distance
is that from tap 24 to its first or last step, whichever is nearer, and zero
for an eye that contains tap 24. Of two eyes at the same distance the lower
one is taken. An eye cut off by either end of the sweep is set 24 taps
(0.6 ns) from its inner edge, but no further out than the end. A sweep that
finds no eye on some lane starts training again, which is also what happens
when the link carries no idle gaps. Lane delays are trained at the first
link-up and whenever the clock returns, and are kept otherwise, because the
board skew does not change while the clock runs.

These rules place every lane inside its eye for any data-lane skews within
±1.0 ns of the frame lane, as follows.

* Every lane has an eye. An eye of at least 35 taps holds at least four
  steps, and the 96 taps of the sweep always hold at least three
  consecutive steps of one eye of every lane, an eye cut off by either end
  included. Each of them is stable or unknown, never unstable. If all are
  stable the lane has an eye. If some are unknown, the lane's stable eye may
  be cut short, but the run of stable and unknown steps around them ends at
  unstable steps inside the lane's own band or at an end of the sweep, and
  is a hidden eye.
* The first and last stable step of a whole eye lie inside it, so its
  centre is found to within half a step (4 taps). A step read by chance at
  one end moves it by another 4 taps. The lane leaves its eye only beyond
  half the eye width from its centre, 17.6 taps (16.8 taps in the
  testbench), so three chance steps at one end still leave it inside, and
  four in a row, about 4·10\ :sup:`-6` per eye edge, would be needed. Unknown
  steps end a run, so chance steps cannot join it across them.
* An eye cut off by an end of the sweep sets the lane 24 to 32 taps from the
  eye's inner edge, inside any eye from 35 taps to a whole unit interval. A
  chance step at the inner edge moves the lane 8 taps towards that edge,
  still 16 taps inside it.
* Unknown steps cut a stable eye short by at most two steps, because the
  seven lanes in their bands span at most four steps (a band of 0.788 ns
  holds four), and the eye keeps at least three stable ones. That moves the
  centre by at most 8 taps more. A hidden eye holds the lane's eye and at
  most two unknown steps of its band, so before chance steps its centre
  lies at most 12 taps off.
* A chance run of three stable steps in a band, which would make an eye of
  its own, has a probability of about 2·10\ :sup:`-4` per band and is taken
  only when it lies nearer tap 24 than the lane's real eye.

The rx unit testbench runs these rules against the sampler model on lanes
spread evenly over ±1.0 ns, on one skew, and in clusters of 4 and 4, 5 and 3,
6 and 2, and 7 and 1 half a unit interval apart, with frames four idle
words apart and with long idle stretches, and fails any training that
leaves a lane outside its eye (``make unit-rx-skews``).

The delays aim low because their drift grows with the delay in use (*Estimate
link in*). The lane is set at most 40 taps above tap 24 (half a unit interval,
half a step and half the jitter window), and the eye ends below tap 94, which
is why the sweep can stop at 96. For example, a lane whose eye centres lie at
taps 57 and 124 is set to 57. Centring the frame lane nearest the middle of
the line and the data lanes nearest the frame lane's tap would have set it to
124. Two lanes' delays differ by less than 1.6 ns, so with the skew bound of
*Estimate link in* their word offsets differ by at most one bit.

Alignment finds the frame lane's bit offset from its ``1100`` nibble, the same
in four words running, and each data lane's offset within one bit either way
of the frame lane's, the same in two idle words running. The link is then up.

The window has three offsets, not four, because the idle nibble repeats every
four bits. On idle words a lane two bits late reads ``1100`` at exactly the
offsets where a lane two bits early reads it, so no check on idle words can
tell the two apart. With a window of four offsets (two bits before the frame
lane's to one after) the late lane aligns two bits early and passes every
idle word, and only the first sync word breaks it. With three offsets neither
lane finds the nibble, and alignment fails:

======================  ==================  ==========================  ========================
Data lane, bits late    ``1100`` read at    Window of −2 to +1 finds    Window of −1 to +1 finds
======================  ==================  ==========================  ========================
−2                      −2 and +2           −2                          nothing
−1                      −1                  −1                          −1
0                       0                   0                           0
+1                      +1                  +1                          +1
+2                      −2 and +2           −2, wrongly                 nothing
======================  ==================  ==========================  ========================

Trained lanes are within one bit of the frame lane, so the narrower window
loses nothing within the skew bound. A lane can only be two bits off on its
kept delays after its skew has changed. It reads its bits cleanly two bits
late when its sampling point lies at least 2.845 ns after the frame lane's
(two unit intervals less the 0.489 ns transition window), or 2.895 ns with
the card's jitter. Within the assumed figures it can lie 2.84 ns after it
(1.0 ns of skew, 1.6 ns between the delays and 0.24 ns of drift), and up to
0.4 ns more when the frame lane sits off centre on an eye cut off by tap 0,
so a clean offset of two bits is possible. Such a lane finds no nibble in the
window of three offsets, so its alignment fails and runs into the time-out
below, just like a lane on its transitions. A lane three bits late reads the
nibble one bit early and still passes the idle words, to be dropped at the
first sync word, but that needs 5 ns between the sampling points.

The alignment time-out counts words through link-up and any later losses,
and three events start it again: a frame that passes its CRC, an rx reset
(the hold of a clock return included), and the end of a training, because
the count stands at zero while the lanes train. The kept delays must bring a
good frame within 2,048 words (13.7 µs, longer than any frame and its gap)
of the last of these three events. When the time-out has run out, the next
alignment drops the kept delays, and the lanes are trained again. A lane two
bits off never aligns, so its alignment itself runs into the time-out, and
the lanes train again in the idle time before any frame. Link-up alone is
not enough, because a lane whose skew has moved it onto its transitions
passes the alignment by chance and then breaks the next idle word, and the
link would go up and down until the clock is next lost. Note that a loss
from the frame lane or the idle pattern more than 13.7 µs after the last good
frame also retrains the lanes, which the recovery bound below already allows
for.

The time-out drops delays only while the receiver is aligning, never once the
link is up. Delays that align therefore stay in use on idle words alone, and
a link that carries no frames does not train in a loop. Delays that still
leave a lane two bits off after a fresh training, which only a skew beyond
the bound can do, time out again, and the lanes train every 2,048 words and a
sweep (about 20 µs in idle time) with the link down until the lane comes
back.

A step takes 48 rx cycles when it meets no frame: one to start the move, 36
to move the delays by eight taps, eight to settle and three to observe. The
sweep takes about 590 cycles (3.9 µs) in idle time, and the placement moves
a lane back by at most 96 taps in 390 cycles (2.6 µs). Between back-to-back
frames only the four idle words of the gap are seen. Every such gap has a gap
word, so each gap takes the sweep one step on, whether the step turns out
known or unknown.

Worst case to the first fresh precoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirement is that the card resynchronizes within 1 ms of the link
returning. We read that as every user having a fresh precoder again within
1 ms of the clock and data returning at the pins, and we design to 900 µs, so
that 10 % of it is margin. The time has two parts. The receiver needs some
time to be up again, and a user whose frame passes before that must wait for
its next frame.

The receiver takes longest when the kept delays no longer fit, so that they
time out and every lane is trained again. Unknown sweep steps end with their
gap like any other step (*Lane training*), so they add no row:

=============================================================  ===========  ===========
Step                                                           24           26
=============================================================  ===========  ===========
Clock present for 10.24 µs, within one more monitor window     11.3 µs      11.3 µs
Edge-clock start                                               0.7 µs       0.7 µs
Kept delays time out, 2,048 words                              13.7 µs      13.7 µs
Link up by chance through a frame, dropped at its end          10.3 µs      11.1 µs
Sweep of 13 steps, one gap each in back-to-back frames         133.8 µs     144.8 µs
Placement                                                      2.6 µs       2.6 µs
Alignment in the next gap, one frame spacing at most           10.3 µs      11.1 µs
Link up again, back-to-back frames throughout                  183 µs       195 µs
=============================================================  ===========  ===========

No single return needs every row. A clock return trains at once, without the
time-out and the chance link-up, and a loss with the clock running needs no
clock qualification or edge-clock start. Adding both keeps one bound for
either. Without frames the sweep takes 3.9 µs, unknown steps included. A
clock return then has the link up 18 µs after it, and a return with the
clock running whose kept delays time out 20 µs after it. When the kept
delays still fit, the usual case for a loss with the clock running, the link
is up within one frame and gap of the return.

A lane two bits off on its kept delays takes the time-out path, because its
alignment fails. With idle words only, the link is up 20 µs after
the return with fresh delays, and every frame that starts after that is
good. A user's first frame after the return is then its first good frame,
wherever it falls in the period. When frames arrive during the retrain, the
case takes no longer than the table above, which in addition has the link up
by chance through one frame.

A user ``u`` whose frame has started before the link is up gets its next frame
in the next period, which starts at most 501 µs after the period it missed.
That frame ends at most ``(u + 1) * 15.625 µs`` into the period, and its
precoder leaves at most 37.3 µs after it at 24 subbands (40.2 µs at 26). This is the latency behind
one stale job of *Latency of one user*, because a frame that ends at its own
slot end can only queue behind the jobs of frames that ended at their own,
earlier slot ends, and these are spaced wider than a job. The worst user is
therefore the last one that the link misses, and the most users are missed
when the return falls early in a long run of closely spaced frames.

Back-to-back frames are not the worst traffic. Frames a little further apart
still take the sweep only one step per gap, and the burst bound lets them
run longer, so they reach further into the period. At 24 subbands the worst
has 45 idle words between frames 0 to 27 (10.56 µs apart), frame 28
10.59 µs after frame 27 and the rest 12.8 µs apart. Suppose the link returns
143.2 µs into such a period and the kept delays happen to hold the link up
through the frame in progress at the time-out. The link is up again
318.8 µs into the period, and users 0 to 29 of the period are missed. User
29's next frame ends at most ``501 - 143.2 + 30 * 15.625 = 826.5 µs`` after
the return, and its precoder 37.3 µs later:

=============================================================  ===========  ===========
Worst case, densest traffic of the contract                    24           26
=============================================================  ===========  ===========
Idle words between the first frames of the period              45           7
Frames at that spacing                                         28           23
Return into the period                                         143.2 µs     74.8 µs
Link up again, into the period                                 318.8 µs     270.4 µs
Last user missed                                               29           23
Its next frame ends, from the return                           826.5 µs     801.2 µs
Its precoder leaves, from the return                           863.8 µs     841.4 µs
=============================================================  ===========  ===========

These returns are the worst that ``tb/unit/rx/recovery_scan.py --unknown 8``
finds (commit ``fdd9bb3``). It steps the training through the densest traffic
for every idle gap from 4 to 48 words, with every frame inside its slot and
the burst bound met, and for a return every five words (33 ns) of the period.
It hides two words of every gap, which lanes that straddle a nibble boundary
can spoil, and settles eight words after each move. The kept delays are
dropped at the end of the frame in progress at the time-out, and every
placement of up to eight unknown steps is tried, whether or not lane skews
can produce it. An unknown step ends one word after its gap, so the worst
case is the same for every count from none to eight.

Every figure stays under the design target of 900 µs, with 36.2 µs to spare
at 24 subbands, and under the 1 ms of the requirement. Before unknown steps
ended with their gap, each took 2,048 words instead, and five of them brought
the worst case to 892.5 µs (865.0 µs).

The outage ends with the first good frame event after the return, so the
scheduler's outage deadlines stale no user after that. That event also sets
the phase of a counter that drifted early during the outage (*Period
counter*). Without it, a counter 20 µs early would stale user 31 at its
backstop 505 µs into the period, before its completion, and the user's next
frame would give its precoder about 1,038 µs after a return just before
user 0. The unit testbench of the scheduler runs this case, scaled to its
short period, with the first good event from user 1, and ``make sim-drift``
runs it at the pins after 200 periods of outage in a build with a 9,600-cycle
period (run record *Release 2.0*).

A larger drift is not fully covered. A user whose frame arrives after the
return but goes stale anyway gets its next frame a period later. Its precoder
then comes more than 1 ms after the return only if its slot ends more than
461.7 µs after the return at 24 subbands (458.8 µs at 26), 1 ms less 501 µs
and the 37.3 µs (40.2 µs) behind its frame. Such a user goes stale early if the counter
reaches its outage deadline before the first good event, or if the counter
has already passed the end of that event's period, so that the event loads
nothing and the backstop comes early. Either needs the drift plus the time
from the return to the end of the first good frame to exceed about 460 µs.
We estimate that time at no more than about 280 µs within the contract, which
leaves drifts below about 180 µs covered (0.9 s of outage at 0.1 µs per
period). This bound is derived by hand and not simulated.

At the pins and at full size, with the frames of every period evenly spaced
as closely as the burst bound allows and the return at its worst point, the
last user had its fresh precoder 623.7 µs (619.5 µs at 24 subbands) after the
return (``make sim-resync`` on ``cc07273``, run record *Release 2.0*).

The back-to-back traffic (22 back-to-back frames at 26 subbands, 25 at 24,
then the burst bound) was run at the pins as well, with every lane trained
again after the clock's return and the data lanes on one skew whose
transition lies on step 12 (step 11), which the sweep marked unknown. At the
return that the scan finds worst for it with one unknown step, 74.6 µs
(108.1 µs) into the period, the link was up 159.3 µs (149.1 µs) after it and
user 20 (24) had its fresh precoder 780.6 µs (807.7 µs) after it (``make
sim-dense`` on ``cc07273``). Returns run a little later at ``3f12864``, when a
clock return still went through the time-out, came to at most 810.9 µs
(836.4 µs, run record *Link returns at the pins*). The runs stay under the
derivation because only one step is unknown, there is no chance alignment
through a frame, the frames come back to back, and the missed user's next
frame waits behind no stale job, so its precoder leaves about 25 µs after it.
In this traffic no stale job can stand there, because the users before it
were lost at the return and are fresh by then. The derivation stays the
bound for the other terms.

The tx PLL and the Ethernet receive clock recover in the same way, without
retraining. The tx domain is released 10 µs after the PLL locks again and
sends from the next whole frame, and the weighted sum never stopped.

I/O budgets
-----------

Every figure not read from a data sheet is marked assumed. Board figures are
for length-matched pairs and traces.

Estimate link in
~~~~~~~~~~~~~~~~

The link is edge aligned, 600 Mb/s per pair, so the unit interval is
1,667 ps. Each lane reaches its IDDRX2F through its own DELAYF, which training
sets to the centre of the eye that the lane shows against the edge clock
(*Lane training*). Without training the edge clock would sample at the data
transitions, so the link is never used untrained. The *ECP5 and ECP5-5G
High-Speed I/O Interface* technical note (Receive Aligned Interface) quotes
the data sheet's GDDRX2 aligned receive window as 0.344 ns either side of the
sampling point, and we assume the same window for a lane sampled through its
DELAYF (assumed). A data transition may then fall anywhere within 489 ps of
the nominal transition, half a unit interval from the sampling point.

Training measures each eye where it is used, so it removes the static terms:
the receiver card's data-to-clock skew, the board's lane-to-lane skew and the
insertion delay of the edge clock. The receiver needs these of the board and
of the device, all assumed:

* DELAYF steps of 25 ps, so that the sweep of 96 taps spans 2.4 ns, nearly a
  unit interval and a half, and any clock-to-data skew finds an eye.
* Every data lane within ±1.0 ns of the frame lane at the pins. With delays
  that differ by less than 1.6 ns its word offset then stays within one bit
  either way of the frame lane's, which is the alignment window.
* Every eye is at least 0.879 ns wide, a unit interval less the window and
  the card's jitter on both sides, and at most a unit interval. A lane set
  24 taps from the inner edge of an eye cut off by either end of the sweep
  is then inside it.

What is left after training, each side of the sampling point:

=================================================  ==================  ===========
Term, each side of the sampling point              Source              ps
=================================================  ==================  ===========
Allowed transition window                          data sheet, above   ±489
Receiver card jitter, 100 ps peak to peak          assumed             ±50
Placement, half a step and half the jitter         assumed             ±150
Delay drift after training, 15 % of 1.60 ns        assumed             ±240
Margin at 1.60 ns of delay                                             ±49
=================================================  ==================  ===========

The placement term is half of an eight-tap step, 100 ps, plus 50 ps for the
edge jitter of a step. A step inside the band next to an eye that passes as
stable by chance, at about one eye edge in 22 (*Lane training*), moves the
centre by a further 100 ps, and at 1.60 ns of delay the margin is then −51 ps,
so the budget is not met for that lane (*Known issues*, T9). The drift grows
with the delay in use, because the DELAYF runs without DLL compensation, and
1.60 ns (tap 64) is the most that training sets. For example, a measured eye
of steps 48 to 80, whose lower neighbour ends just under tap 16 and is too
short to count, is centred at tap 64.

An eye cut off by either end of the sweep sets the lane 24 taps (0.6 ns)
from the eye's inner edge, so that its sampling point lies 600 to 800 ps
inside that edge whatever the width of the eye. On the narrowest eye,
879 ps, it then lies at least 79 ps inside the far edge, at most 11 taps
(280 ps) up, which leaves 79 - 42 = 37 ps after drift. This is the lowest
margin without chance steps. Wider eyes move the far edge out faster than
the drift grows, and a lane held at tap 0 on an eye that tap 0 cuts off 16
taps in keeps at least 280 ps. A chance step at the inner edge moves the
lane 200 ps towards that edge, which leaves it at least 400 ps inside. The
cut-off eyes therefore lean on the window of the data sheet only, and no
longer on an assumed eye width.

Weight link out
~~~~~~~~~~~~~~~

The weight link is also edge aligned at 600 Mb/s. The clock pair is driven by
an ODDRX2F with a fixed ``1010`` pattern on the same edge clock as the data.
The same technical note (Transmit Aligned Interface) gives the GDDRX2 aligned
transmit skew, data to clock, as 0.16 ns either way.

=================================================  ==================  ===========
Term, each side of the clock edge                  Source              ps
=================================================  ==================  ===========
Data-to-clock skew at the pins, one bank           data sheet, above   ±160
Extra skew between banks 2 and 3 over the bridge   assumed             ±100
tx PLL jitter                                      assumed             ±50
Lane-to-lane board skew                            assumed             ±100
Transitions at the beamformer connector                                ±410
=================================================  ==================  ===========

That leaves an eye of 1,667 - 820 = 847 ps around the center. If the
beamformer card captures like our receiver and needs 688 ps, the margin is
159 ps in all (assumed receiver figure). A beamformer card with per-lane
deskew removes the bank and board terms.

RGMII
~~~~~

The PHY runs at 1000 Mb/s with its internal receive clock delay on and its
transmit delay off (assumed configuration). The figures for the PHY come from
*Reduced Gigabit Media Independent Interface (RGMII)* version 2.0, timing
specifics.

Receive: with the internal delay the PHY guarantees 1.2 ns of setup and 1.2 ns
of hold at its pins (TsetupT, TholdT). Board skew between ``rgmii_rxc`` and
the data is ±50 ps (assumed), so 1.15 ns of each arrives at the FPGA pins. The
FPGA's GDDRX1 capture window on a primary clock was not found in a data sheet
and is assumed to need at most 0.5 ns either side. The margin is 0.65 ns each
way.

Transmit: data and ``rgmii_tx_ctl`` leave on ODDRX1F clocked by eth tx at 0°,
and ``rgmii_txc`` on an ODDRX1F clocked by the 90° output, 2.0 ns later. The
PHY needs 1.0 ns of setup and hold at its pins (TsetupR, TholdR).

=================================================  ==================  ===========
Term                                               Source              ns
=================================================  ==================  ===========
Clock shift, setup and hold at best                PLL setting         2.00
Output skew between the pins                       assumed             -0.16
PLL phase error                                    assumed             -0.10
Board skew                                         assumed             -0.05
Setup and hold at the PHY                                              1.69
PHY requirement                                    RGMII 2.0           1.00
Margin each way                                                        0.69
=================================================  ==================  ===========

The PHY's transmit delay must stay off. With it on, the clock would sit 4 ns
after the data, on the next edge.

SPI
~~~

The reg domain oversamples ``spi_sck`` at 50 MHz. The first flip-flop catches
a rising edge 0 to 20 ns after it arrives there, the second one 20 ns later,
and the edge is detected and MISO launched on the third. With 2.5 ns from the
pad to the first flip-flop and 4.5 ns from the MISO flip-flop to the pad (both
assumed, not read from the data sheet), MISO changes 47 to 67 ns after the SCK
edge at the pins. The host samples on the next rising edge, 100 ns after at
10 MHz.

=================================================  ==================  ===========
Term                                               Source              ns
=================================================  ==================  ===========
SCK period at 10 MHz                               interface limit     100
SCK edge to valid MISO at the card                 derived above       -67
Board delay, SCK there and MISO back               assumed             -2
Host setup time                                    assumed             -10
Setup margin                                                           21
MISO hold after SCK at the card                    derived above       47
Host hold time                                     assumed             -10
Hold margin                                                            37
=================================================  ==================  ===========

SCK must stay high and low for at least 40 ns each, two reg cycles, so the
sampler sees every level. At 10 MHz that allows a duty cycle from 40 to 60 %.
MOSI goes through the same sampler as SCK and is taken with the detected
edge, 2.5 to 22.5 ns after the rising edge at the pins, while the host holds
it until the falling edge 50 ns after. At 12.5 MHz the setup margin would be
negative, which is why SCK is bounded at 10 MHz.

A read carries one turnaround byte, 800 ns at 10 MHz, between the command and
the data. The register's domain answers through its crossing in about five of
its own cycles plus a few reg cycles, about 280 ns for the slowest (ref at
25 MHz), so the data is always ready before its first bit.
