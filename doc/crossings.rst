Clock crossings
===============

The combiner has ten clock domains (ref, rx, coef, ws, tx, eth rx, eth tx,
reg, and the two edge clocks behind rx and tx), and all of them are
asynchronous to each other, including coef and ws, which share the core PLL.
Every signal that leaves its domain goes through one of the crossing cells of
*Internal interfaces*, or through one of the dual-clock memories whose
pointers those cells carry. This document lists every crossing, the cell that
carries it and the bound that the routed design must meet.

Bounds
------

Each kind of crossing has one rule for its routed delay. The kind names are
the ones the crossing list below uses.

=============  ============================  ==========================================
Kind           Crossing                      Routed delay must be at most
=============  ============================  ==========================================
level          level through ``cdc_sync``    one period of the receiving clock, so the
                                             first flip-flop gets most of a cycle to
                                             settle
gray           Gray-coded count, also the    one period of the sending clock, so at most
               pointers of ``cdc_fifo``      one bit is ever in flight when it is sampled
word           word in ``cdc_bus``, with     one period of the receiving clock, the word
               its request and acknowledge   being held from two edges before the
                                             request arrives
storage        ``cdc_fifo`` storage and      one period of the receiving clock after the
               other distributed RAM read    write pointer's Gray count arrives
               from another domain
memory         dual-clock EBR                the same as storage
reset          reset bridge (``cdc_reset``)  none for assertion, which is asynchronous,
                                             and one receiving period for the release
clock control  edge clock stop, divider and  none, because each changes only while its
               DDR resets                    edge clock is stopped
=============  ============================  ==========================================

Crossing list
-------------

``make crossing-check`` derives the crossings from the synthesized netlist
(``build/flow/bfw_top.json``) and fails unless every one of them matches a row
of the table below and every row matches at least one crossing. It follows
every path from a clocked cell through logic to a clocked cell of another
clock, and adds every dual-clock EBR whose write port is used. A crossing is
named by its two clocks, its cell and an instance:

* a ``cdc_bus`` word, ``cdc_fifo`` storage or pointer and any distributed RAM
  are named by the sending instance, because the receiving logic reads them
  directly;
* every other crossing is named by the instance of the receiving cell, and
  its cell is the ``cdc_*`` module that the receiving flip-flop comes from, or
  ``none``;
* an EBR crossing is named by the instance holding the memory.

Clocks carry their constraint names, the edge clocks the names of their nets
and the PLL lock outputs ``pll lock``. In the table, ``*`` stands for any
text and ``any`` for any clock. The cells ``cdc_bus``, ``cdc_fifo`` and
``cdc_reset`` fix the kind, so one row covers each of them. Every other
crossing is listed with its clocks and a pattern that names exactly its own
instances, so that a new one, a Gray count on the rx to coef pair for example,
fails the check until it has a row and a kind of its own.

=============================================  ==========  =================  =========  =============
Crossing                                       From        To                 Cell       Kind
=============================================  ==========  =================  =========  =============
``*``                                          any         any                cdc_bus    word
``*``                                          any         any                cdc_fifo   gray
``*``                                          any         any                cdc_reset  reset
``resets.lock_sync``                           pll lock    ref_clk_25         cdc_sync   level
``resets.est_monitor.gray_sync``               est_clk     ref_clk_25         cdc_sync   gray
``resets.rxc_monitor.gray_sync``               rgmii_rxc   ref_clk_25         cdc_sync   gray
``resets.request[*].crossing.toggle_sync``     reg_clk     ref_clk_25         cdc_sync   level
``resets.tx_mute_sync``                        ref_clk_25  tx_clk             cdc_sync   level
``receiver.core.sequencer.link_sync``          rx_clk      ref_clk_25         cdc_sync   level
``registers.ref_sync``                         ref_clk_25  reg_clk            cdc_sync   level
``registers.link_sync``                        rx_clk      reg_clk            cdc_sync   level
``registers.commit_crossing.toggle_sync``      eth_tx_clk  reg_clk            cdc_sync   level
``registers.bad_arg_crossing.toggle_sync``     rgmii_rxc   reg_clk            cdc_sync   level
``registers.stale_crossing.toggle_sync``       ws_clk      reg_clk            cdc_sync   level
``scheduler.link_sync``                        rx_clk      ws_clk             cdc_sync   level
``transmitter.freed_sync``                     tx_clk      ws_clk             cdc_sync   gray
``transmitter.committed_sync``                 ws_clk      tx_clk             cdc_sync   gray
``estimate_buffer.evt_crossing``               rx_clk      ws_clk             LUTRAM     storage
``coefficients.done_crossing``                 coef_clk    ws_clk             LUTRAM     storage
``scheduler.request_fifo``                     rgmii_rxc   ws_clk             LUTRAM     storage
``scheduler.reply_fifo``                       ws_clk      eth_tx_clk         LUTRAM     storage
``scheduler.report_fifo``                      ws_clk      eth_tx_clk         LUTRAM     storage
``ethernet.mac.bad_fifo``                      rgmii_rxc   eth_tx_clk         LUTRAM     storage
``transmitter``                                ws_clk      tx_clk             LUTRAM     storage
``estimate_buffer.buffer.block[*].half[*]``    rx_clk      coef_clk           EBR        memory
``coefficients.store.bank[*]``                 coef_clk    ws_clk             EBR        memory
``transmitter.buffer.ram[*]``                  ws_clk      tx_clk             EBR        memory
``clocks``                                     ref_clk_25  clocks.tx_bridged  none       clock control
``clocks``                                     ref_clk_25  tx_eclk            none       clock control
``transmitter_lanes``                          ref_clk_25  tx_clk             none       clock control
``transmitter_lanes.data[*]``                  ref_clk_25  tx_clk             none       clock control
``receiver``                                   ref_clk_25  est_clk            none       clock control
``receiver``                                   ref_clk_25  receiver.eclk      none       clock control
``receiver.lane[*]``                           ref_clk_25  rx_clk             none       clock control
=============================================  ==========  =================  =========  =============

The ``transmitter`` row is the frame header store, which Yosys maps to
distributed RAM. The four clock control rows of the receiver and the
transmitter are the ECLKSYNCB ``STOP``, CLKDIVF ``RST`` and DDR ``RST``
inputs of the edge clock starts below. No clock launches an input pin, so the
check does not see ``card_reset_n``, the first row of the next table.

Pair bounds
-----------

``flow/report.py`` checks the worst routed path between each pair of clocks
on every place-and-route run and prints it in the ``Crossings`` section of
the summary. It bounds a pair by the tightest rule among the pair's listed
crossings, so a pair whose crossings are all bounded by the receiving period
is checked against that period and marked ``receiving period``, and a pair
with a Gray count is checked against the sending period. A pair over its
bound is reported as ``OVER``. A pair that nextpnr times but the crossing
list does not have stops the report. A crossing without its row, or a row
without its crossing, leaves every pair at the shorter period and fails the
report after the summary is written, so the clock figures of the run are kept.

The rx to coef pair is such a receiving-period case. Its crossings are the
descriptor word and request of ``desc_crossing``, the acknowledge of
``grant_crossing``, the release of the slot reset bridge and the estimate
buffer's EBRs, each bounded by one coef period (11.11 ns). The first
full-size run measured 6.95 ns on it, over the 6.67 ns of rx. That path
starts at the held descriptor (``desc_crossing.held``, rx side) and runs
through seven LUTs of the coef-side slot bookkeeping to the enable of
``slot_state``. The word is held from two coef edges before its request
arrives and is only used while ``b_valid`` is high, so it meets its row with
4.16 ns to spare.

The worst path of a pair is the only figure nextpnr reports between two
clocks. ``make crossing-delays`` gives the worst routed path of every crossing
of the list against the bound of its kind (``crossing_delays.txt`` beside the
run's report, ``crossing-delays-seed-N`` for a further seed). It reloads the
routed design in nextpnr to write its SDF, and adds clock-to-output, logic,
routing and setup along every path, as nextpnr does, without clock skew.
nextpnr has no timing arc through a memory from its write clock, so the
storage and memory rows have no figure, and neither has the PLL lock, which
no clock launches. nextpnr packs the DDR cells into the I/O logic under the
names of their pins, so their clock control rows show the worst reset path of
their pair of clocks, without a bound, and the edge clock stop and divider
resets are not timed.

On the routed design of the second full-size run (``bcd4d2e``,
``runs/full-size-2.md``), with that commit's netlist synthesized again, the
script as ``make crossing-delays`` runs it at ``036c086`` found the worst
crossing of each pair equal to nextpnr's figure for the pair, to 0.01 ns, in
all 38 pairs. On the rx to coef
pair the descriptor word took 5.96 ns, the acknowledge 1.22 ns and the slot
reset bridge 3.52 ns, each against 11.11 ns.

Crossings by signal
-------------------

The table names the cell and the signals. Where the unit on one side has not
landed, the crossing is the one *Internal interfaces* fixes.

================================  ==============  ==================  ==================================
Signals                           From, to        Cell                Notes
================================  ==============  ==================  ==================================
``card_reset_n``                  pin, ref        ``cdc_sync``        then four low samples in a row
PLL locks (core, tx, Ethernet)    PLLs, ref       ``cdc_sync``        three independent levels
estimate clock monitor count      est_clk, ref    ``cdc_sync``, Gray  5 bits, sent at 300 MHz
RGMII clock monitor count         eth rx, ref     ``cdc_sync``, Gray  5 bits, sent at 125 MHz
domain resets, power-on resets    ref, each       ``cdc_reset``       seven domains, two bridges each
register reset requests           reg, ref        ``cdc_pulse``       five, at most one per 16 ref cycles
tx mute                           ref, tx         ``cdc_sync``        set three ref cycles before the
                                                                      tx edge clock stops, released
                                                                      while tx is still in reset
tx edge clock start               ref, tx edge    none                ECLKSYNCB ``STOP``, CLKDIVF and
                                                                      ODDRX2F ``RST``, changed only
                                                                      while the edge clock is stopped
rx edge clock start               ref, rx edge    none                the same for ECLKSYNCB ``STOP``,
                                                                      CLKDIVF and IDDRX2F ``RST`` of
                                                                      the estimate receiver
weight frame buffer               ws, tx          dual-clock EBR      written before its commit count
frames committed                  ws, tx          ``cdc_sync``, Gray  3 bits
frames freed                      tx, ws          ``cdc_sync``, Gray  3 bits
frame headers                     ws, tx          registers           written at frame start, read after
                                                                      the commit count arrives
transmitter joint reset           ws, tx          ``cdc_pair_reset``  gives ``wt_open``
estimate words                    rx, coef        dual-clock EBR      estimate buffer
descriptors, slot returns         rx, coef        ``cdc_bus``
frame events                      rx, ws          ``cdc_fifo``
half requests                     coef, ws        ``cdc_bus``
half grants                       ws, coef        ``cdc_bus``
completions                       coef, ws        ``cdc_fifo``
coefficient codes                 coef, ws        dual-clock EBR      coefficient store, halves
                                                                      granted by ws
upload requests                   eth rx, ws      ``cdc_fifo``
upload replies, reports           ws, eth tx      ``cdc_fifo``
configuration words               reg, each       ``cdc_bus``         re-sent after the domain's reset
counter and status reads,         reg, each       ``cdc_bus`` pairs   request and reply per domain,
counter clears, ``EXPIRE``                                            the ws request with the
                                                                      ``EXPIRE`` bits
ref status bits                   ref, reg        ``cdc_sync``        ``STATUS`` 3 to 6 and 8 to 12
ref events                        ref, reg        ``cdc_pulse``       ``IRQ_STATUS`` 2 and 3
================================  ==============  ==================  ==================================

The register file reaches the counters and status of every domain through
one request and reply pair per domain. On the domain side the request word
only feeds registers. In the cycle it arrives, its address is compared with
each register's and the hits are registered, with the write data beside
them. The next cycle registers the answer, the OR of the hit registers'
values, and the reply crossing takes its word from that register. Neither
word therefore passes through the address decode or the answer
multiplexer, which on the rx port (13 registers) had put the request word
over its bound and limited rx_clk.

A write of ``EXPIRE`` goes to ws in the same request as a counter clear, and
the request word of the ws port carries its six bits (8 and 4:0) besides the
write flag and the address, 14 bits in all. The expiry strobe is the
registered clear of ``EXPIRE`` and its bits the registered write data, both
taken from the request on the ws side, so the expiry is a ``cdc_bus`` word
and needs no row of its own in the crossing list. The training registers and
``STATUS`` bit 7 are read through the reply of the rx port like ``RX_GOOD``,
from the receiver's registered outputs in rx, and add no crossing either.

The monitor counts are sampled every reference cycle, and any value is valid,
because a Gray count read one step early or late only moves an edge from one
window to the next.

The tx edge clock start and stop run on the reference. A stop sets the CLKDIVF
and ODDRX2F reset a ref cycle after ``STOP``, because ECLKSYNCB takes ``STOP``
at a later edge of its input while the reset acts at once and would cut a tx
clock phase short. The reset is released four ref cycles before ``STOP``
falls, so the divider starts from a known phase while the edge clock is
stopped, and the tx domain leaves reset five ref cycles after the edge clock
runs. The stop follows the tx mute by three ref cycles, so the mute arrives,
two or three tx cycles after it is set, with the tx clock still running, and
its release arrives while tx is still in reset. A sample one cycle early or
late only moves the first muted word by one word.

The frame headers of the weight transmitter are four registers of 36 bits on
the ws side. A header is written in the cycle its frame starts, a whole frame
before the frame's commit count can change, and the tx side reads it
only after the count has arrived through two flip-flops. It is never written
while the tx side may read it, because a frame only starts in a slot that the
freed count shows empty.

Hold
----

nextpnr-ecp5 0.11.1 checks hold in its common timing analyser. The analyser
carries the least cell and routing delays alongside the greatest, takes the
hold time of each clocked input from the Trellis timing database (0.23 ns on
a slice flip-flop's data input) and compares the two as if every clock
reached every flip-flop at the same time. The routing delay of the launching
and the capturing clock is left out, so the skew of the global network and of
the edge clocks is not in the check. The analyser can add clock skew, but it
is off in this version, and the second full-size run's reports have no
clock skew or clock-to-clock segment in any path. Violations are printed only
to the log, the ten worst under ``Hold/min time violations``, and only when
there are any. The JSON report has no hold section at all. Ports are not
timed, because the constraint file gives no input or output delay.

This was read in the nextpnr sources of the timing analyser and its JSON
report and checked against the strings of the installed 0.11.1 binary and the
log and report of the second full-size run. No design was built to make
nextpnr report a hold violation.

``flow/report.py`` therefore takes the hold result from the nextpnr log
(``build/flow/pnr.log``). It prints the number of hold violations and the
clocks of those shown, and a run with any violation is a miss. A log without
a timing report after routing stops the report, so a run that stopped early is
never read as free of hold violations, and so does a report JSON with a hold
section that the script does not read.

Routed figures
--------------

Each run's summary (``build/flow/pnr_summary.txt``) lists the worst routed
path of every pair of clocks against its bound, and the records in ``runs/``
keep the figures of the runs that decided something. The skew between the
bits of one Gray-coded count is not checked on its own. The worst-path figure
bounds it only from above.
