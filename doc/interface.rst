Interface
=========

This document states what is seen at the ports and registers of the
combiner. ``NSB`` is the subband count, 26 in the product image and 24 in the
build of release 1.0. Word lengths and rounding are in *Word lengths and
rounding*, and the derivations behind the limits below in the *Specification*.

Top-level ports
---------------

Differential pairs are declared by their true (P) pin only, with
``IO_TYPE=LVDS``. The complement pin is implied by the pair. Pins, banks and
the pair names are in the constraints file ``constraints/bfw.lpf`` and in the
pin and bank plan.

===================  =====  =========  ==========================================
Port                 Dir    Standard   Function
===================  =====  =========  ==========================================
``ref_clk_25``       in     LVCMOS33   25 MHz board reference
``card_reset_n``     in     LVCMOS33   card reset from the host, active low
``est_clk``          in     LVDS25     estimate link forwarded clock, 300 MHz DDR
``est_frame``        in     LVDS25     estimate link frame clock
``est_data[7:0]``    in     LVDS25     estimate link data, 600 Mb/s per pair
``wt_clk``           out    LVDS25     weight link forwarded clock, 300 MHz DDR
``wt_frame``         out    LVDS25     weight link frame clock
``wt_data[11:0]``    out    LVDS25     weight link data, 600 Mb/s per pair
``rgmii_rxc``        in     LVCMOS33   RGMII receive clock, 125 MHz
``rgmii_rx_ctl``     in     LVCMOS33   RGMII receive control
``rgmii_rxd[3:0]``   in     LVCMOS33   RGMII receive data
``rgmii_txc``        out    LVCMOS33   RGMII transmit clock, 125 MHz
``rgmii_tx_ctl``     out    LVCMOS33   RGMII transmit control
``rgmii_txd[3:0]``   out    LVCMOS33   RGMII transmit data
``phy_reset_n``      out    LVCMOS33   PHY reset, active low
``spi_sck``          in     LVCMOS33   SPI clock, mode 0, at most 10 MHz
``spi_cs_n``         in     LVCMOS33   SPI chip select, active low
``spi_mosi``         in     LVCMOS33   SPI data in
``spi_miso``         out    LVCMOS33   SPI data out, driven only while selected
``host_irq_n``       out    LVCMOS33   host interrupt, active low
===================  =====  =========  ==========================================

``card_reset_n`` low for 160 ns (4 reference cycles) or more is a power-on
reset. Outputs take these levels while the logic that drives them is in
reset, and never float or go unknown:

==================================  ==============================================
Outputs                             Level in reset
==================================  ==============================================
``wt_clk``, ``wt_frame``,           low (true pin low), while tx is in reset,
``wt_data``                         except as *Weight link through a tx reset*
                                    states
``rgmii_txc``, ``rgmii_tx_ctl``,    low, while eth is in reset
``rgmii_txd``
``phy_reset_n``                     low during power-on reset and 10 ms after it
``spi_miso``                        high impedance, while reg is in reset or
                                    ``spi_cs_n`` is high
``host_irq_n``                      high (released) during power-on reset
==================================  ==============================================

LVDS links
----------

Both links send one word per 150 MHz word cycle. Lane ``i`` carries bits
``4i+3`` down to ``4i`` of the word, most significant bit first, at 600 Mb/s,
two bits per cycle of the 300 MHz forwarded clock. The forwarded clock is edge
aligned, its edges at the data transitions, and a rising edge starts every
word. The frame pair carries the frame clock, the fixed nibble ``1100`` in
every word, which marks the word boundary. The receiver uses it for word
alignment and lane deskew.

Between frames the link sends idle words, with the nibble ``1100`` on every
data lane (``32'hCCCC_CCCC`` on the estimate link, ``48'hCCCC_CCCC_CCCC`` on
the weight link). At least four idle words separate two frames.

Both links use CRC-32 with polynomial ``04C11DB7``, initial value
``FFFFFFFF``, no reflection and no final inversion, computed over the words
it covers, most significant bit first. The CRC covers every word of the frame
after the sync word and before the CRC word.

Estimate frame
~~~~~~~~~~~~~~

=========  ============================================================
Word       Content (32 bits)
=========  ============================================================
0          sync ``32'h1ACF_FC1D``
1          period [31:16], user [15:11], beam set [10:8], generation [7:0]
2 ..       ``NSB * 64`` estimate words in the order of *Estimates*
last       CRC-32
=========  ============================================================

A frame is ``NSB * 64 + 3`` words, 1,667 at 26 subbands and 1,539 at 24.

Outside a frame, a sync word starts one, and the frame then takes exactly
that many words. It is good when its CRC matches. A frame with fewer
than four idle words before it is received like any other. The link is lost,
and the frame in progress dropped without a trace in the counters except
``LINK_LOSS``, when the forwarded clock stops, when the frame lane reads other
than ``1100`` in two words in a row, or when a word between frames is neither
idle nor a sync word. A frame is complete with its CRC word, and a loss
declared after that word does not drop it. The link does not come up while a
data lane reads its idle nibble more than one bit from the frame lane's.
After the forwarded clock returns the receiver trains the lanes again. After
other losses it realigns on the delays it has, and trains the lanes again if
that fails, as the *Specification* describes under Link loss and recovery.

After a loss or an rx reset inside a frame, the receiver aligns on the rest
of that frame. Estimate words equal to the idle word can bring the link up
there, and an estimate word equal to the sync word then starts a false frame
of full length. It fails its CRC and counts in ``RX_CRC_ERR``. It can also
take in the next frame's sync word, so that frame is lost and its user goes
stale, and if the alignment time-out runs out meanwhile, the lanes train
again. No receiver of this framing can tell such words from a gap.

The card expects at most one frame per user and period, in user order,
within the receiver card contract of the *Specification* (assumed figures).
A good frame whose (period, user) has already been served is counted in
``RX_DROPPED`` and sends nothing.

Weight frame
~~~~~~~~~~~~

=========  ============================================================
Word       Content (48 bits)
=========  ============================================================
0          sync ``48'h1ACF_FC1D_C3A5``
1          period [47:32], user [31:27], layer [26], rank [25:24] (1 or 2),
           stale [23], beam set [22:20], generation [19:12], zero [11:0]
2 ..       ``NSB * 32`` weight pairs: weight ``2n`` in [47:24], ``2n+1`` in [23:0]
last       zero [47:32], CRC-32 [31:0]
=========  ============================================================

Weights are sent subband by subband, elements 0 to 63 within a subband. A
frame is ``NSB * 32 + 3`` words, 835 at 26 subbands and 771 at 24. Each
(period, user) sends its layer-0 frame and then its layer-1 frame. The period
of a stale frame is the period it stands in for, and its weights are those of
the last good coefficients of that user. The beam set and generation are those
of the coefficients used, and the rank is theirs too. A rank-1 user's layer-1
frame carries zero weights.

At most one pair of frames leaves per (period, user). A user that never had
good coefficients since power-on sends none, and neither does a user whose
coefficients have expired (Beam-set upload). Every other user sends one pair
per period, except where a stale job was dropped unstarted (counted in
``STALE_DROPPED``), where a waiting fresh job was replaced by a newer one
(beyond the arrival contract, not counted), for the periods a ws reset counts
as done, for the users still undecided in a period that a resync closes (not
counted), or where the frames were discarded while tx was in reset. The frames
of one user leave in increasing period order, except across a resync to a
lower period number, after which they carry the new numbering. Users' frames leave in the
order the scheduler runs its jobs, fresh ones first, so the order across users
is not fixed. A frame is sent whole or not at all, except that a tx reset
cuts the frame in progress (*Weight link through a tx reset*).
Frames that the weighted sum starts while the link's crossing is closed (tx in
reset) are discarded. After the tx domain leaves reset the link sends idle
words until the next whole frame.

Weight link through a tx reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word here is one word cycle of the link (6.67 ns), with its four bits on
each lane as *LVDS links* gives them, and idle and sync words are those of
*LVDS links* and *Weight frame*. A pin that is low has its true pin low and
its complement high. The weight-link pins are driven by ODDRX2F serializers,
which change their outputs only on edges of the tx edge clock. A tx reset
therefore mutes the serializer inputs before it stops that clock, so that
every serializer holds zeros over the stop and sends none of a cut word when
the clock starts again.

Every source of a tx reset starts the same sequence while tx is running: a
``CONTROL`` reset of tx, a card reset or power-on reset, and a loss of the tx
PLL's lock. The reset block sets the mute on the first reference clock edge
after it sees the source, and the sequence is counted in words from the
first muted word (word 0), which leaves the transmitter two or three words
after that edge. At the pins every word comes one serializer latency later,
the same for every pin.

==============================  ==========  ============  ========================
Words                           ``wt_clk``  ``wt_frame``  ``wt_data``
==============================  ==========  ============  ========================
up to word −1                   running     ``1100``      frame or idle words
0 to 5                          running     low           low
6 to the stop, 8 to 10 words    low         low           low
edge clock stopped              low         low           low
edge clock running, tx still    low         low           low
in reset
from tx leaving reset           running     ``1100``      idle words, then frames
==============================  ==========  ============  ========================

The edge clock stops three ref cycles (18 words) after the mute is set. By
then the transmitter has muted 15 to 17 words (16 in our unit
test), so every serializer has been given at least eight words with all its
inputs low, from word 6 on, before the stop. The last edge on the clock
pair is the falling edge in word 5, and the pair then stays low without a
short pulse. Once every source has ended, the divider reset is released
four ref cycles later and the edge clock starts four ref cycles after that.
tx leaves reset five ref cycles and two or three words after the edge clock
starts (0.21 to 0.22 µs). Until then the serializers are given only zeros,
so the restart puts no edge on any pin. The first word after tx leaves
reset carries the first forwarded clock edge, the frame clock and an idle
word.

A frame starts in the word cycle in which its sync word leaves the
transmitter. The frame in progress is cut after a whole word, the last word
before word 0, which can be its sync word alone. Frames that would start at word
0 or later, or while tx is in reset, are never sent, nor is any frame that
the weighted sum began before the crossing opened again after the release.
The first frame after the release is therefore one that the weighted sum
began, and wrote whole, after that. It takes ``32 * NSB`` ws cycles to
write, so more than ``40 * NSB`` idle words (1,040 at 26 subbands, 160 at
4) come between the first forwarded clock edge and the first sync word.
There is no upper bound, since idle words go on until a frame is ready.
``TX_FRAMES`` counts only frames whose CRC word was sent before word 0, and
a tx reset clears it.

Reset sources
^^^^^^^^^^^^^

==========================  ==================================================
Source                      Weight link
==========================  ==================================================
``CONTROL`` reset of tx     the sequence above, word 0 one ref cycle and two or
                            three words after the request reaches the reference
                            clock. A request lasts 16 ref cycles, so the edge
                            clock stays stopped for 21 ref cycles less one edge
                            clock cycle (0.837 µs) at the least, and tx is in
                            reset for 25
card reset                  ``card_reset_n`` low for 4 ref cycles (160 ns) or
                            more starts the sequence six or seven ref cycles
                            after it falls (0.25 to 0.30 µs to word 0). A pulse
                            of under 3 ref cycles is ignored. The tx PLL is not
                            reset, but its lock is counted again after
                            power-on reset, so tx leaves reset about 1,290 ref
                            cycles (51.6 µs) after ``card_reset_n`` rises. The
                            link then sends idle words until users have
                            coefficients again from a newly uploaded beam set
power-on                    tx is held in reset from the end of configuration
                            until the tx PLL has held its lock for 10 µs after
                            power-on reset, and the edge clock first starts
                            then. What the pins do during configuration is
                            outside this text, so the card takes the link as
                            down until it has aligned on the frame clock
tx PLL loss                 the sequence above if the PLL's clock still runs
                            when the lock output falls. Otherwise see below
==========================  ==================================================

A tx PLL loss resets tx alone, since the tx PLL clocks only the tx edge clock
and ``tx_clk``. The ws side of the weight crossing is cleared with it, as for
every tx reset. The PLL's output may stop, or run at a wrong frequency or
with short pulses, before its lock output falls, and the sequence can only
act once the lock loss is seen, two or three ref cycles after the lock
output falls. The card must therefore tolerate the following after a PLL
loss:

* The frame in progress can end at any bit, and its last bits are invalid.
  The card finds such a frame by its length and CRC.
* Until the reset acts, the clock pair can carry edges outside the link's
  timing.
* While the clock is stopped the frame and data pins hold some level. Our
  behavioural models of the ECP5 cells hold the last bit sent. The device's
  serializer may clear them.
* When the PLL locks again, the edge clock stays stopped until the start
  sequence, 250 ref cycles of steady lock later. In the models the pins go
  low at the returning clock's first edge. A lock that falls again within
  that time starts the count again, and the pins stay as they are.
* When the edge clock starts again, a serializer that kept a non-zero word
  over the stop can send the rest of it once more while tx is still in
  reset. That is up to two clock cycles (one word) on the clock pair, with
  the frame pin low and unknown data. The models send nothing there.
* tx leaves reset 266 to 268 ref cycles (10.6 to 10.7 µs) after the lock
  output returns, and the link then carries idle words as after any tx
  reset.

Overlapping resets
^^^^^^^^^^^^^^^^^^

=====================================  =======================================
Case                                   Weight link
=====================================  =======================================
another source before the stop         the sequence goes on unchanged, and tx
                                       stays in reset until every source has
                                       ended
any source while tx is in reset        no change at the pins. The start waits
                                       for every source to end, and an edge
                                       clock that had started again stops at
                                       once, with only zeros in the
                                       serializers
a tx reset during the idle words       the whole sequence again
after a release
a PLL loss before the stop             as a PLL loss, the sequence cut short
                                       wherever the clock stops
ws reset                               not a tx reset. The frame on the pins
                                       is sent whole and the ws side discards
                                       its partial frame
=====================================  =======================================

The shortest stop is that of one ``CONTROL`` request, with no forwarded
clock edge for about 1.1 µs. A card reset or a PLL loss stops the clock for
as long as the source lasts and at least 10 µs more.

Card receiver
^^^^^^^^^^^^^

The card sees only the pins, so its duties are stated in what they show.
After any stop of the forwarded clock, and after two words in a row without
the frame clock ``1100``, the card drops a partial frame and aligns again on
the frame clock before it takes a sync word. The sequence relies on these
properties of the beamformer's receiver, all of them assumed:

* It samples the pins only on edges of the forwarded clock, so pins without
  edges deliver no bits however long they are static.
* Six words of forwarded clock after the last word of frame clock are
  enough to push the last received word out of its deserializer.
* It takes any stop of the forwarded clock as a loss of the link, including
  one of 1.1 µs, which a receiver with a PLL or DLL on the forwarded clock
  may not otherwise report, and it tolerates the burst of up to two clock
  cycles after a PLL loss by aligning again.
* It aligns on the frame clock in fewer than ``40 * NSB`` words from the
  first forwarded clock edge after the release.
* The pairs are DC coupled, or the receiver is fail-safe, so a static low
  reads as low without noise edges however long it lasts.

The mute also assumes that the device's ODDRX2F holds or repeats no more
than the last eight words it was given, which is to be confirmed on hardware
(*Known issues*, W20).

Measured in our models
^^^^^^^^^^^^^^^^^^^^^^

The figures below are from the 4-subband build with our behavioural models
of the ECP5 cells (``make sim-short``, ``make ci-reset-boundaries`` and
``make tb-case-<name>`` at ``c2dc568``). Times are absolute, in µs, and the
mute was set 0.12 µs before each stop. No ``wt_clk`` edge came while tx was
in reset after a stop, and every pin was low through each stop of a
``CONTROL`` reset.

======================  ======================  =============  ======================  ==========
Case                    Edge clock stopped      tx released    First ``wt_clk`` edge   Idle words
======================  ======================  =============  ======================  ==========
``ci_short``            477.060 to 477.902      478.115        478.129                 747
``reset_boundaries``    489.983 to 490.825      491.038        491.051                 699
``domain_resets``       494.340 to 495.182      495.395        495.409                 206
``upload_resets``       1283.301 to 1284.143    1284.357       1284.370                26,034
======================  ======================  =============  ======================  ==========

The idle words are those before the next frame's sync word.

In ``tx_pll_loss`` the tx PLL loses its lock at 465.995 µs for 20 µs, and
the edge clock stops with it, so the mute does not reach the pins. They
held ``wt_clk`` 0, ``wt_frame`` 1 and ``wt_data`` ``12'h0F4`` until the
returning clock's first edge at 485.996 µs and were low from then on. The
edge clock started again at 496.424 µs, tx was released at 496.638 µs, and
the first ``wt_clk`` edge at 496.651 µs was followed by 261 idle words. The
testbench's receiver reported itself aligned again 10.7 µs after the lock
returned, within 0.1 µs of that edge (the log gives tenths of a µs). The
word-level sequence (six clock words, then at least eight all-low words
before the stop) was measured only in the unit tests (``make unit-tx``, and
``make unit-resets`` with 16 muted words before every stop).

Ethernet
--------

The card runs RGMII at 1000 Mb/s only. It sends frames with a 7-byte
preamble, the start delimiter and at least 12 bytes of gap, and pads them to
64 bytes. After an eth reset the first frame also leaves no sooner than 12
byte times after the release. The card answers only frames of EtherType
``88B5`` addressed to its own MAC address (``MAC_ADDR``), with a good FCS, of
64 to 1,518 bytes, and counts them in ``ETH_RX``. A frame of 64 to 1,518 bytes
with a bad FCS or with ``RX_ER`` asserted counts in ``ETH_RX_ERR``, whatever
its destination. Other frames are ignored. Payload fields are big-endian, and
payload bytes beyond those a request uses are ignored.

Every request starts with the same four bytes:

=====  =================================================
Byte   Field
=====  =================================================
0      opcode: 1 open, 2 write, 3 commit
1      sequence number, echoed in the reply
2      bank [3], beam set [2:0], other bits zero
3      generation
=====  =================================================

A write carries one beam of the bank: byte 4 is the beam index (0 to 31),
byte 5 is zero, and bytes 6 to 389 hold its 64 elements, six bytes each: the
real part and then the imaginary part, each an 18-bit value sign-extended to
24 bits. A commit carries the bank CRC in bytes 4 to 7: the Ethernet CRC-32
(reflected, as the FCS) of the 12,288 bytes of the bank in beam order, as
they appear in the write frames.

The reply goes to the source address of the request. Its opcode is the
request's with bit 7 set, bytes 1 to 3 echo the request, and byte 4 is the
status:

======  ============  =====================================================
Code    Status        Meaning
======  ============  =====================================================
0       ``OK``        done, or a harmless repeat
1       ``BUSY``      the bank is referenced by unexpired coefficients or jobs
2       ``BAD_GEN``   the bank is open for another generation, or an open
                      names a generation not newer than the set's newest
3       ``BAD_CRC``   the commit CRC disagrees with the bank contents
4       ``NOT_OPEN``  the bank is not open for this generation
5       ``BAD_ARG``   malformed request
======  ============  =====================================================

A request is malformed when its opcode is not 1 to 3, when the unused bits of
byte 2 are not zero, when its payload is shorter than the opcode needs (4, 390
or 8 bytes), or, for a write, when the beam index exceeds 31, byte 5 is not
zero or a value is not a sign-extended 18-bit number. A malformed request
changes nothing. The Ethernet receiver answers it ``BAD_ARG`` itself and
never passes it on, so its reply may leave before the replies to earlier
requests.

Beam-set upload
~~~~~~~~~~~~~~~

Each of the 16 banks (8 sets, 2 banks) is *empty*, *open* for a generation, or
*committed* for a generation, and each set remembers the newest generation
ever opened in it. A generation ``g`` is newer than ``n`` when ``g - n``
modulo 256 lies in 1 to 127. A set that was never opened since power-on
accepts any generation. A bank is *referenced* while any user's last good
coefficients that have not expired, or any waiting or running job, refer to
it. A job refers to its bank until its last beam-table read has left the
lanes. Well-formed requests are served one at a time, in the order the card
receives them, and each gets one reply:

==========  ==========================================  ============  ===============================
Request     Bank state and condition, in this order     Status        Effect
==========  ==========================================  ============  ===============================
open g      open or committed for g                     ``OK``        none (a repeat)
open g      referenced                                  ``BUSY``      none
open g      g not newer than the set's newest           ``BAD_GEN``   none
open g      otherwise                                   ``OK``        bank open for g, contents kept
                                                                      until written, set's newest g
write g     open for g                                  ``OK``        beam written
write g     open for another generation                 ``BAD_GEN``   none
write g     empty or committed                          ``NOT_OPEN``  none
commit g    open or committed for g, CRC matches        ``OK``        bank committed for g
commit g    open or committed for g, CRC differs        ``BAD_CRC``   none
commit g    open for another generation                 ``BAD_GEN``   none
commit g    empty or committed for another generation   ``NOT_OPEN``  none
==========  ==========================================  ============  ===============================

At most one bank on the card is open. An accepted open ends the upload of any
other open bank, which is left empty, and later requests of that upload get
``NOT_OPEN`` or ``BAD_GEN``. Hosts must therefore upload one bank at a time.
A reset of the ws or eth domain aborts the open upload and leaves its bank
empty, as does a loss of the RGMII receive clock, which holds eth rx in
reset.

A request whose FCS completes while the ws domain is in reset, or while two
whole requests wait in the Ethernet receiver because the ws side's queue of 16
entries is full, is dropped without a reply, and the host repeats it. An open
or a commit takes one entry of that queue and a write one per element. A
commit takes the longest, because it reads the whole bank back, one word every
two ws cycles, about 34 µs, to check the CRC. Later requests wait for it, and
behind a commit being served the card keeps 18 more opens or commits. While
both domains are out of reset and at most two requests are outstanding at the
card, every request is answered within 100 µs. ``UPLOAD_REFUSED`` counts the
requests answered other than ``OK``, those of the Ethernet receiver included,
whether or not the reply leaves the card. A ``BAD_ARG`` reply is lost when the
Ethernet receiver's queue of four such replies is full, for example while ws
replies keep the transmitter busy, or when eth tx is in reset. A ws reply is
lost in an eth reset. A lost reply is never sent later, so the host repeats
its request, and a host that has seen fewer refusals than ``UPLOAD_REFUSED``
shows has lost replies.

The card does not check the host's side of the protocol. The upload models
(*Specification*, Beam banks) were checked with hosts that keep these rules:

* Each step of an upload (the open, each beam's write, the commit) has its own
  sequence number. A repeat reuses it, and replies are matched by it.
* Any request without a reply is repeated. The commit is sent only after every
  write has been answered ``OK``.
* ``BUSY`` to an open means try again later. ``BAD_GEN`` or ``NOT_OPEN`` to
  any step, or ``BAD_CRC`` to the commit, ends the upload as failed, and the
  host starts again with a newer generation.
* A reply to a step that is already done is ignored.

A frame header whose beam set and generation name no committed bank when its
coefficients complete is dropped, and its user goes stale. The host commits a
new generation before it switches the receiver card over to it.

A user's last good coefficients expire when 65 counted periods have ended
since their completion was accepted. A period counts only when the card
received at least one good estimate frame in it. The *Specification*
(Coefficient age) gives the exact rule and an example. An open of a bank that
only users who stopped sending name is answered ``BUSY`` until their
coefficients expire and ``OK`` afterwards, once any stale job of theirs still
waiting has run, so the host's retries succeed without a reset. A period with
no good frame, as in an outage of any length, ages nobody, and stale
precoders are sent throughout it. If no user sends a good frame while the
link stays up, the bank stays referenced until one does or the card is reset
at power-on. The next accepted completion of an expired user makes a fresh
job and renews its coefficients.

Report
~~~~~~

The card sends one report frame per period when ``CONTROL.REPORT_EN`` is set,
to ``REPORT_DST``, EtherType ``88B5``, opcode ``16``. Byte 1 is zero, bytes 2
and 3 the period number, and bytes 4 to 35 one status byte per user: bit 7 a
fresh job was made, bit 6 a stale job was made, bits 5:4 the rank of that job,
bit 3 the user holds good coefficients that have not expired. Bits 2:0 are
zero, and so are bits 7:4 for a user with no job in that period. The report is
assembled once every user of the period is decided, at its backstop 25 µs
after the start of the next period or a few hundred ws cycles later. A job
replaced before then is not shown, and a stale job dropped unstarted after
then still is. No report is sent for a period cut short by a ws reset or for
a period that a resync closes. The period that a resync enters is reported
unless a ws reset cut it short. A report that cannot leave before the next
one is assembled, for example while eth is in reset, is replaced by it.
Changes of ``REPORT_EN`` and ``REPORT_DST`` apply from the next report.

SPI register bus
----------------

SPI mode 0. A transaction starts with a command byte, bit 7 set for a read
and bits 6:0 the register address. A write follows with four data bytes,
most significant first. A read follows with one turnaround byte, during which
MISO is zero, and then four data bytes. MISO changes on the rising SCK edge
that samples the previous bit, as the slave detects it, so the host samples
each bit on the next rising edge. SCK is bounded at 10 MHz.

==========================================================  ============
SPI timing at the card's pins                               Value
==========================================================  ============
SCK frequency                                               10 MHz max
SCK high time and low time                                  40 ns min
SCK rising edge to MISO change                              47 to 67 ns
MOSI valid before the rising SCK edge                       10 ns min
MOSI stable after the rising SCK edge                       25 ns min
``spi_cs_n`` falling to the first rising SCK edge           60 ns min
Last rising SCK edge to ``spi_cs_n`` rising                 60 ns min
``spi_cs_n`` high between transactions                      60 ns min
==========================================================  ============

A write takes effect when its 32nd data bit has been received. A transaction
that ends early with ``spi_cs_n`` rising is abandoned, and a write then changes
nothing. A transaction already under way when reg leaves reset is ignored
until ``spi_cs_n`` rises. Bits after the last data bit are ignored, and MISO then reads zero.
A read returns the register's value one cycle of its own domain after the
request reaches that domain, during the turnaround byte. Addresses without a
register read zero and ignore writes.

Registers are 32 bits. Configuration registers are held in the register
domain and are cleared only by power-on reset. Counters and status live in
their own domains and read as zero while that domain is in reset. Counters
wrap around at 2\ :sup:`32`. ``EXPIRE`` is a command to the ws domain and
reads zero.

=========  ====================  ====  ==============  ======  ========================================
Address    Name                  Acc.  Reset           Domain  Content
=========  ====================  ====  ==============  ======  ========================================
0x00       ``ID``                RO    ``0x42465743``  reg     card identifier
0x01       ``VERSION``           RO    see content     reg     subband count [15:8] (24 or 26),
                                                               version [7:0] (3)
0x02       ``CONTROL``           RW    0               reg     report enable [0], domain resets [12:8]
                                                               (rx, coef, ws, tx, eth), self-clearing
0x03       ``STATUS``            RO                    mixed   see below
0x04       ``IRQ_STATUS``        W1C   0               reg     interrupt sources, see below
0x05       ``IRQ_ENABLE``        RW    0               reg     interrupt enables, same bits
0x06       ``RANK_THRESHOLD``    RW    26              reg     [7:0]
0x07       ``OUT_SHIFT``         RW    25              reg     [4:0], 16 to 31
0x08       ``MAC_ADDR_HI``       RW    0x0200          reg     MAC address [47:32]
0x09       ``MAC_ADDR_LO``       RW    1               reg     MAC address [31:0]
0x0A       ``REPORT_DST_HI``     RW    0xFFFF          reg     report destination [47:32]
0x0B       ``REPORT_DST_LO``     RW    all 1           reg     report destination [31:0]
0x0C       ``PERIOD``            RO                    ws      current period number [15:0]
0x0E       ``EXPIRE``            WO                    ws      expires coefficients, see below
0x10       ``RX_GOOD``           RC                    rx      estimate frames with a good CRC
0x11       ``RX_CRC_ERR``        RC                    rx      estimate frames with a bad CRC
0x12       ``RX_DROPPED``        RC                    ws      good frames dropped (no slot, unknown
                                                               generation, late or duplicate)
0x13       ``LINK_LOSS``         RC                    ref     estimate link losses
0x14       ``FRESH_JOBS``        RC                    ws      fresh weighted-sum jobs
0x15       ``STALE_JOBS``        RC                    ws      stale weighted-sum jobs
0x16       ``STALE_DROPPED``     RC                    ws      stale jobs dropped unstarted
0x17       ``TX_FRAMES``         RC                    tx      weight frames sent
0x18       ``ETH_RX``            RC                    eth rx  Ethernet frames accepted, malformed and
                                                               dropped requests included
0x19       ``ETH_RX_ERR``        RC                    eth rx  Ethernet frames with a bad FCS or RX_ER
0x1A       ``UPLOAD_REFUSED``    RC                    ws      upload requests answered other than OK,
                                                               lost replies included
0x1B       ``RX_TRAININGS``      RO    0               rx      lane trainings started, see below
0x20-0x28  ``RX_LANE_0..8``      RO    0               rx      training result of lanes 0 to 8
=========  ====================  ====  ==============  ======  ========================================

RC counters are cleared by a write of any value. A counter incremented in the
cycle it is cleared reads 1 afterwards, so no event is lost.
``UPLOAD_REFUSED`` is the sum of two counts, the ``BAD_ARG`` refusals of the
Ethernet receiver, kept in the register domain, and the refusals of the ws
domain. A write clears both, and a ws reset clears both, but an eth reset
clears neither. A ``BAD_ARG`` refusal made while reg is in reset (Ethernet PLL
out of lock) is not counted.

A configuration register written while the domain that uses it is in reset
keeps the new value in the register domain and reaches that domain when it
leaves reset.
``RANK_THRESHOLD`` applies to frames whose rank is decided after the new value
arrives, ``OUT_SHIFT`` from the next job that starts, and ``MAC_ADDR`` from
the next frame received. ``OUT_SHIFT`` reads back as written, and a value below
16 acts as 16.

``CONTROL`` bits 12:8 reset rx (8), coef (9), ws (10), tx (11) and eth (12),
the eth bit resetting eth rx and eth tx together. Writing 1 holds that domain
in reset for 640 ns (16 reference cycles). The bit reads 1 until the domain is
out of reset again and then clears itself. Writing 1 to a bit that still
reads 1 has no further effect. Writing 0 does nothing.

``STATUS`` gathers level signals from their domains. Each bit reads zero while
its source domain is in reset.

=====  ======  ================================================================
Bit    Domain  Meaning
=====  ======  ================================================================
0      rx      estimate link up, lanes aligned and framing
1      ws      period counter in step, corrected by a good header this period
2      ws      weight link crossing open
3      ref     RGMII receive clock present
4      ref     core PLL locked
5      ref     tx PLL locked
6      ref     Ethernet PLL locked
7      rx      lanes trained, the delays in use come from a completed training
               and have not been dropped
12:8   ref     rx, coef, ws, tx, eth in reset
16     ws      at least one bank open for an upload
=====  ======  ================================================================

``IRQ_STATUS`` bits are set by events and cleared by writing 1.
``host_irq_n`` is low while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``. An event in the cycle a write clears its bit leaves the bit
set. A ``CONTROL`` reset of rx takes the link down, so it raises bit 0, and
bit 1 once the link is up again. Losing the Ethernet PLL stops the reg clock,
so bit 2 for that loss is raised only when reg leaves reset again.

=====  ================================================================
Bit    Event
=====  ================================================================
0      estimate link lost
1      estimate link up again
2      a PLL lost lock
3      RGMII receive clock lost
4      a commit answered ``OK``
5      a stale job was made
=====  ================================================================

Coefficient expiry
~~~~~~~~~~~~~~~~~~

A user's last good coefficients keep their bank referenced until they expire,
65 counted periods after their completion (*Specification*, Coefficient age).
A period without a good frame counts for nobody, so when a user has left the
cell and no other frames arrive, its coefficients never expire and an open of
their bank answers ``BUSY``. A write to ``EXPIRE`` expires coefficients at
once:

=====  ==========================================
Bits   Field
=====  ==========================================
8      every user
4:0    the user, used when bit 8 is clear
=====  ==========================================

The other bits are ignored, so a write of zero expires user 0. Expiring a
user that holds no good coefficients, or only expired ones, changes nothing.

Coefficients expired by the write are treated exactly as those that aged out.
The user's decisions make no stale job and count nothing in
``STALE_DROPPED``, and the report shows bit 3 clear. A job of the user that
is waiting or running when the expiry takes effect is kept. It runs, its
frames leave as they were made, fresh or stale, and it counts in
``FRESH_JOBS`` or ``STALE_JOBS``. After it the card sends nothing for the
user. A waiting stale job is dropped only if the user's next accepted
completion replaces it before it starts, and it then counts in
``STALE_DROPPED`` as any replaced stale job does. The user's next accepted completion makes a
fresh job and renews the coefficients, with their age at zero. An expiry
stays in force through a ws reset, which only abandons the user's jobs, and
ends only with that completion or a power-on reset.

The write reaches the scheduler in the request of the register file's ws port,
the path that clears the ws counters, and takes effect there within 1 µs of
its 32nd data bit while the clocks run. From then on the user's coefficients
no longer reference their bank. The bank is free for an open once no kept job
of the user reads it and no other user's coefficients or jobs refer to it.
A job refers to its bank until its last beam-table read, as in Beam-set
upload.

A host therefore frees a departed user's bank by writing ``EXPIRE`` and then
opening the bank. An open whose frame ends 1 µs or more after the write's
32nd data bit is decided on the expired coefficients. It answers ``BUSY``
only while a kept job of the user or another reference still holds the bank,
and the host repeats it as after any ``BUSY``. For example, a write of
``0x100`` during an outage expires every user. The jobs already made still
run, and the card then sends no weight frames until frames arrive again and
completions are accepted.

A write while ws is in reset has no effect and is not kept, unlike a
configuration register, because the register domain answers for ws at once.
A write that meets the start of a ws reset may take effect or be lost. A
repeated write only expires the same users again, so a host that finds ws in
reset (``STATUS`` bit 10) around the write writes it again once ws is out of
reset.

Lane training results
~~~~~~~~~~~~~~~~~~~~~

``RX_TRAININGS`` and ``RX_LANE_0`` to ``RX_LANE_8`` report what the lane
training of the estimate receiver found (*Specification*, Lane training), so
that the eye width, lane skew and delay drift assumed in *Estimate link in*
can be measured on a board. Lane ``n`` is ``est_data[n]`` for ``n`` from 0
to 7, and lane 8 is ``est_frame``.

``RX_TRAININGS`` counts the trainings started since power-on. Every sweep
from tap 0 adds one, so a training that starts again after a sweep that left
a lane without an eye counts again. The count is not cleared by a write or an
rx reset.

=======  ==================================================================
Bits     ``RX_LANE_n`` field
=======  ==================================================================
6:0      first tap of the lane's eye
14:8     last tap of the lane's eye
15       the sweep did not see both edges of the eye
22:16    tap in use now
25:24    bit offset against the frame lane, two's complement, from −1 to +1
         (data lanes only, zero on lane 8)
31       bits 15:0 hold a training result
=======  ==================================================================

Other bits read zero.

The lane's eye is the eye that the last completed training placed the lane
on, in one of the forms of *Lane training*. The tap of a step is the tap the
sweep set for it, and the steps are 8 taps apart. The first and last taps are
those of the eye's first and last stable steps, or of the first and last
steps of a hidden eye, which takes in unknown steps.

Bit 15 is set when the sweep did not see both edges of the eye: when the eye
starts at tap 0 or ends at tap 96, when unknown steps lie next to it on either
side, and for a hidden eye that starts or ends with an unknown step. With
bit 15 clear, both edges lie less than one step beyond the first and last
taps, so the eye is at least ``last - first`` taps wide and less than
``last - first + 16``, unless a step inside the band next to the eye passed
as stable by chance, in which case it can be a step narrower for each such
step. With bit 15 set, the first and last taps only bound where the eye was
seen, not its width. For example, a lane whose stable steps run from tap 0
to tap 24, with an unstable step at tap 32, reads 0 and 24 with bit 15 set,
since the sweep began inside the eye.

The tap in use is the setting of the lane's delay line at the moment the read
reaches rx. It follows the sweep during a training and the placement after
it, and then stays where the placement set it.

The bit offset is how many bits the data lane lags the frame lane, as the
alignment on the delays in use found it: ``2'b11`` for one bit earlier,
``2'b00`` for the same bit and ``2'b01`` for one bit later. ``2'b10`` does not
occur.

Bits 15:0 and 31 of all nine lanes change together, in one rx cycle, when a
training has found an eye on every lane and starts to place them, and bits
25:24 are cleared in that cycle. A sweep that starts again leaves them as
they are, so during a training they hold the result of the last completed
one. Bits 25:24 are written when alignment brings the link up. These fields,
like ``RX_TRAININGS``, are cleared only at power-on and read zero until the
first training places the lanes. Bits 25:24 read ``2'b00`` from a placement
until the link comes up, which looks like an offset of zero, so they hold a
result only while ``STATUS`` bit 0 is set.

Like every rx register, ``RX_TRAININGS`` and ``RX_LANE_n`` read zero while rx
is in reset, although they keep their values through it. ``STATUS`` bit 7
also reads zero then, even during an rx reset from the register bus, which
keeps the trained delays. Bit 7 is clear for as long as a training runs, and
every training that starts later moves the count. A host therefore reads a
consistent set of results in this order:

#. ``RX_TRAININGS``, then ``STATUS``.
#. ``RX_LANE_0`` to ``RX_LANE_8``.
#. ``STATUS``, then ``RX_TRAININGS`` again.

The set comes from one training when both counts are equal, bit 7 is set in
both ``STATUS`` reads, and bit 31 is set in all nine lanes. Its bit offsets
come from that training's alignment when bit 0 is also set in both
``STATUS`` reads. A lane that read zero because rx was reset during the
lanes fails the bit 31 test, even though such a reset starts no training and
leaves the count as it was.

For example, ``RX_LANE_3`` reading ``0x8124_3810`` holds a result (bit 31) of
an eye from tap 16 (``0x10``) to tap 56 (``0x38``) with both edges seen (bit
15 clear). The lane sits at tap 36 (``0x24``), halfway between the two, and
runs one bit later than the frame lane (``2'b01``).

Where requests meet
-------------------

These are the points where two requests can reach the same address or
resource in the same cycle, or in either order, and their outcomes. Where the
order is free, both outcomes are correct and a testbench must accept either.

=============================================  ==============================================
Requests                                       Outcome
=============================================  ==============================================
Upload open against a job or last good         The open answers ``BUSY``. An upload write
coefficients that refer to the bank            needs an open bank, and an open bank is never
                                               referenced, so a write never meets a job.
Upload open and the expiry of the last         Order free near the period end that expires
coefficients that refer to the bank            them. An open decided first answers ``BUSY``,
                                               one decided later ``OK``.
Expiry and a waiting stale job of the same     The job runs, and its bank stays referenced
user                                           until its last beam-table read.
Expiry and an outage                           A period without a good frame does not count,
                                               so an outage of any length ages nobody. The
                                               period in which it starts counts if a good
                                               frame arrived in it, so a user whose 65th
                                               counted period ends there expires then.
Expiry and a completion of the same user       A completion accepted before the period end
                                               renews the coefficients, which do not expire.
                                               One accepted after it makes a fresh job and
                                               renews the expired coefficients.
``EXPIRE`` write and a completion of the same  Separate actions of the scheduler. A
user                                           completion accepted before the expiry takes
                                               effect makes its fresh job, which runs, and
                                               its coefficients are then expired, so no stale
                                               job follows. One taken after it is decided as
                                               usual, and if accepted renews the
                                               coefficients. When both reach ws in the same
                                               cycle, the expiry goes first, and an accepted
                                               completion leaves the user with good
                                               coefficients.
``EXPIRE`` write and the start of the same     The same outcome in every order. An expiry
user's job, in one ws cycle or in either       never withdraws a job, so a job waiting or
order                                          running at the expiry starts, runs and sends
                                               its frames, and its bank stays referenced
                                               until its last beam-table read.
``EXPIRE`` write and a stale decision of the   Order free. A stale job made first is kept and
same user                                      runs. A (period, user) decided after the
                                               expiry gets no job, leaves a waiting stale
                                               job of the user in place, and nothing
                                               counts.
``EXPIRE`` write and an upload open of a bank  An open that the scheduler takes in the ws
the user's coefficients refer to               cycle the expiry takes effect, or later, is
                                               decided on the expired coefficients: ``OK``
                                               unless a kept job of the user or another
                                               reference holds the bank. Every open whose
                                               frame ends 1 µs or more after the write's 32nd
                                               data bit is such an open. One taken earlier
                                               answers ``BUSY``, unless the expiry takes
                                               effect during its hold, when either answer is
                                               correct.
``EXPIRE`` write while ws is in reset, or as   No effect while ws is in reset, and the write
ws enters reset                                is not kept. One that meets the start of the
                                               reset takes effect or is lost. An expiry that
                                               took effect stays through the reset.
Upload open and a completion that names the    Order free. A completion taken first is
same bank                                      applied, and the open answers ``BUSY``. An
                                               open taken first holds completions back until
                                               it is applied, and the completion then finds
                                               no committed bank, so it is dropped and its
                                               user goes stale.
Commit and a completion that names the         The completion sees the bank not yet
generation being committed, in one ws cycle    committed and is dropped, its user stale.
Two uploads at once, of any banks              The later accepted open ends the other
                                               upload and leaves its bank empty. Its later
                                               writes and commit get ``NOT_OPEN``, or
                                               ``BAD_GEN`` where the newer open took the same
                                               bank. An open of a generation not newer than
                                               its set's newest gets ``BAD_GEN``. Which
                                               host's frame the card receives first is free.
Two uploads of one bank, same generation       Both get ``OK`` and write the same bank. Only
                                               a commit whose CRC matches the final contents
                                               succeeds.
Commit on a period boundary                    Order free. A commit changes no bank that a
                                               job reads, because jobs read the bank stored
                                               with their coefficients.
Upload request during a commit's read-back     Waits, requests are served one at a time.
Malformed request behind earlier requests      Order free, its ``BAD_ARG`` reply may leave
                                               before their replies.
Malformed request and a full ``BAD_ARG``       The reply is lost and the refusal counted in
queue, or eth tx in reset                      ``UPLOAD_REFUSED``.
ws or eth reset during an upload               The upload is aborted, its bank left empty,
                                               and the request being served gets no reply.
SPI write to a configuration register whose    Stored in the register domain, applied when
domain is in reset                             the domain leaves reset.
SPI clear of a counter whose domain is in      No effect, the counter reads zero anyway.
reset
SPI read of a domain in reset                  Zero, answered at once by the register domain.
Read of ``RX_LANE_n`` during a training        Bits 15:0 and 31 hold the last completed
                                               training's result, bits 25:24 the last
                                               alignment's offset until the placement starts
                                               and zero from then on, and bits 22:16 the tap
                                               in use when the read reaches rx.
Read of ``RX_LANE_n`` and the start of a       Order free. The register reads whole, with the
placement, in one rx cycle                     eye and offset of the earlier training or the
                                               eye of the new one and a zero offset.
SPI transaction while reg is in reset, or      Ignored until ``spi_cs_n`` rises, MISO high
under way when reg leaves reset                impedance.
Estimate frame whose sync word arrives in      Lost, and its user is stale for the period. A
the first rx cycle after an rx reset ends      sync word one rx cycle later starts a frame
                                               that is received.
Estimate frame whose sync word arrives within  No buffer slot is lent, so the frame is
two coef cycles of the end of a coef reset     dropped and counted in ``RX_DROPPED``, and its
                                               user is stale at once.
Counter incremented and cleared in one cycle   Reads 1 afterwards.
Counter read and incremented in one cycle      Order free, either value.
Interrupt event and its clear in one cycle     The bit stays set.
Fresh completion and the stale deadline of     The completion goes first. A fresh job is
the same user, in one ws cycle                 made and no stale job.
Fresh completion for a (period, user) already  Dropped and counted in ``RX_DROPPED``, whether
decided stale                                  or not the stale job has started.
Fresh completion and the start of the same     Order free, the fresh job is never lost. A
user's waiting stale job for an older period   completion taken first replaces the stale job,
                                               which never starts and counts in
                                               ``STALE_DROPPED``. A stale job started first
                                               runs, and the fresh job follows it.
Gap and deadline closing the same (period,     Order free, one stale job either way.
user)
Half request while the user's presented or     The grant waits until that job's
running job reads the half that is not its     ``job_done``, at most one job time.
last good half
Half request before the user's previous grant  The grant waits for that completion, accepted
has completed                                  or dropped, or for a coef reset.
Frame and link loss, or rx reset               The frame is dropped and leaves no event.
Frame and coef reset                           The frame finds no slot and is dropped, its
                                               user stale at once.
Job and tx reset                               The job runs on, its frames are discarded.
=============================================  ==============================================
