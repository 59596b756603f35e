.. ===========================================================================
.. interface.rst : ports, registers and protocols of nyasa_aoc
.. ===========================================================================

==============================
Nyasa-AOC interface datasheet
==============================

1 Overview
==========

The block turns one frame of Shack-Hartmann centroids into 96 mirror commands.
Centroids arrive on the ``clk`` domain over a valid/ready link, the host loads
the reconstruction matrix, the reference centroids, the pupil map and the
control registers over AHB-Lite on the same clock, and the committed command
set is streamed to the mirror driver on ``pix_clk``. An IEEE 1149.1 TAP on
``tck`` runs the memory BIST and reads its results. The three clocks are
asynchronous to each other. All behaviour below is given for ``LANES`` = 8,
the built configuration.

2 Ports
=======

The ports are listed below by interface. Directions are seen from the block.

.. table:: Ports

   ============== ===== ====== ========= ==================================================
   Port           Dir   Width  Clock     Function
   ============== ===== ====== ========= ==================================================
   clk            in    1      .         core and AHB clock, 120 MHz
   rst_n          in    1      async     ``clk`` domain reset, active low
   cen_valid      in    1      clk       centroid valid
   cen_index      in    8      clk       lenslet index, row in bits 7:4, column in bits 3:0
   cen_x          in    12     clk       centroid x, unsigned
   cen_y          in    12     clk       centroid y, unsigned
   cen_ready      out   1      clk       centroid ready, driven from a register
   hsel           in    1      clk       AHB slave select
   haddr          in    16     clk       AHB byte address
   htrans         in    2      clk       AHB transfer type
   hwrite         in    1      clk       AHB write
   hsize          in    3      clk       AHB size, only word (2) is legal
   hwdata         in    32     clk       AHB write data
   hready         in    1      clk       AHB bus ready
   hrdata         out   32     clk       AHB read data
   hreadyout      out   1      clk       AHB slave ready
   hresp          out   1      clk       AHB response, 1 is ERROR
   irq            out   1      clk       commit interrupt, level
   pix_clk        in    1      .         mirror clock, 50 MHz
   pix_rst_n      in    1      async     ``pix_clk`` domain reset, active low
   line_sync      in    1      pix_clk   line sync from the scanner
   mir_data       out   16     pix_clk   command word, two's complement
   mir_valid      out   1      pix_clk   command word valid
   tck            in    1      .         TAP clock, 20 MHz
   trst_n         in    1      async     TAP reset, active low
   tms            in    1      tck       TAP mode select
   tdi            in    1      tck       TAP data in
   tdo            out   1      tck       TAP data out, changes on the falling edge
   tdo_en         out   1      tck       TAP data out enable
   scan_clk       in    1      .         scan clock, 50 MHz, test modes only
   test_mode      in    1      static    1 selects ``scan_clk`` for every domain
   scan_en        in    1      scan_clk  1 shifts the scan chains
   scan_in        in    8      scan_clk  scan chain inputs
   scan_out       out   8      scan_clk  scan chain outputs
   ============== ===== ====== ========= ==================================================

In functional use ``test_mode`` and ``scan_en`` are held at 0 and ``scan_clk``
may be stopped. Every output is driven from a register. Each ``scan_out`` bit
comes from the last register of its chain, so it also toggles in functional
use.

3 Clocks and resets
===================

3.1 Clocks
----------

The clocks are listed below. Each is asynchronous to the others.

.. table:: Clocks

   ========== ========== =====================================================
   Clock      Period     Domain
   ========== ========== =====================================================
   clk        8.333 ns   link, index and slope units, MAC lanes, output unit,
                         AHB slave, BIST engine, every BIST port, and every
                         functional macro port except port B of the command
                         memory
   pix_clk    20 ns      mirror streamer and functional port B of the command
                         memory
   tck        50 ns      TAP controller and its data registers
   scan_clk   20 ns      every register and macro port when ``test_mode`` is 1
   ========== ========== =====================================================

3.2 Resets
----------

Each domain has its own active-low reset. Assertion is asynchronous and
release is synchronous, at the third rising edge of ``clk`` after ``rst_n``
rises and at the second rising edge of ``pix_clk`` or ``tck`` after
``pix_rst_n`` or ``trst_n`` rises. The first edge at which a domain's logic
can take a transfer is the one after its release edge, so the first AHB
address phase and the first centroid accepted after ``rst_n`` fall at the
fourth rising edge of ``clk`` or later. The domain's logic is in reset from the fall of the pin
to that edge. No port accepts a transfer while the logic behind it is in reset.

The minimum length of each reset is given below. Every register of a domain is
cleared asynchronously by its reset, and so are the request and ready
synchronizers through which a peer domain follows the domain's side of each
handshake (section 3.3). No clock edge is needed while the reset is low, so
the minimum length only has to cover the clear of the cells with margin. It
holds whether the clocks run or not.

.. table:: Reset minimum lengths

   =========== ========== ===============================================
   Reset       Minimum    Value
   =========== ========== ===============================================
   rst_n       2 periods  16.7 ns, two periods of ``clk``
   pix_rst_n   2 periods  40 ns, two periods of ``pix_clk``
   trst_n      2 periods  100 ns, two periods of ``tck``
   =========== ========== ===============================================

The effect of each reset alone is given below.

.. table:: Effect of each reset alone

   =========== ===========================================================================
   Reset       Effect
   =========== ===========================================================================
   rst_n       Clears every ``clk`` register, including the control registers. The
               open frame, the accumulators and both command sets are discarded. The
               contents of all fifteen macros are undefined afterwards, because an
               access can be cut off inside the macro's setup window, and the host
               must reload the matrix, references and map. A BIST run is aborted and
               its results cleared. A stream in progress on ``pix_clk`` runs to its
               end, and its words are undefined if the reset fell during a drain.
               Until it ends, BIST_EN stays low and no drain writes its half.
               Pending line-sync requests and BIST starts are discarded.
   pix_rst_n   Clears the streamer. A stream in progress stops at once and
               ``mir_valid`` falls. The ``clk`` side ends its hold on the streamed half.
               Port B of the command memory only reads, so both command sets keep
               their contents, and a set that was committed but not streamed is still
               granted at the next line sync.
   trst_n      Puts the TAP into Test-Logic-Reset with IDCODE in the IR. A BIST run in
               progress continues, and its status and results stay readable. A start
               request still crossing to ``clk`` can be lost.
   =========== ===========================================================================

When ``test_mode`` is 1, the reset of every domain is taken from ``rst_n``
directly, without synchronization, so that the scan tester controls it
(section 10.3).

3.3 Clock-domain crossings
--------------------------

Every event between domains is a four-phase request and acknowledge
handshake through two-flop synchronizers. The receiver also drives a ready
level, which is low while it is in reset and until it has seen the request
low after reset. A sender raises a request only when it sees ready high and
acknowledge low, and holds the request and its data until the acknowledge. A
receiver that leaves reset with the request still high acknowledges it
without delivering it, which closes the handshake. The sender's reset clears
the receiver's request synchronizer at once, and the receiver's reset the
sender's ready synchronizer, so neither side acts on a level that the other
side's reset has withdrawn, even while its own clock is stopped. As a result, an event
between two domains that are both out of reset is delivered exactly once, a
request that the receiver has not delivered when it is reset is discarded,
and a reset of either side never creates an event. A request whose sender is reset before
the acknowledge is delivered at most once.

The crossings are listed below.

.. table:: Crossings

   ============================ ============ ============ =====================================
   Crossing                     From         To           Kind
   ============================ ============ ============ =====================================
   line-sync request            pix_clk      clk          event
   grant, with the half         clk          pix_clk      event with one held data bit
   stream done                  pix_clk      clk          event
   BIST start, with diagnostics tck          clk          event with 24 held data bits
   BIST done, busy, pass        clk          tck          levels, two-flop synchronizers
   BIST results                 clk          tck          data held while done is high
   streamer busy                pix_clk      clk          level, read in STATUS, by the BIST
                                                          engine and by the drain
   streamed half                pix_clk      clk          data bit held while the streamer is
                                                          busy, loaded on the busy level
   peer reset                   each         each         clears the far side's request or
                                                          ready synchronizer asynchronously.
                                                          ``pix_rst_n`` is also captured by
                                                          ``clk`` and applied through a
                                                          synchronizer
   ============================ ============ ============ =====================================

4 Centroid link
===============

4.1 Transfers
-------------

A centroid is transferred at a rising edge of ``clk`` at which ``cen_valid``
and ``cen_ready`` are both high. The sender must hold ``cen_index``,
``cen_x`` and ``cen_y`` stable while ``cen_valid`` is high and ``cen_ready`` is
low, and must not make ``cen_valid`` depend on ``cen_ready``. ``cen_valid``
stays high until the transfer. ``cen_ready`` is low in reset, while CTRL.run
is 0, while a BIST run is active, and whenever the work that has been
accepted but not done exceeds the throttle bound (section 4.4). ``cen_ready``
can also be low in other cycles, such as every other cycle under the tight
bound of section 4.4 and while the host accesses the map or references.

4.2 Frames
----------

The front end sends every lenslet of the 16 x 16 grid in raster order,
lenslet 0 first. Lenslet 255 closes the frame. A lenslet whose index is not
above the previous one also closes the open frame, sets STATUS.seq_error, and
opens the next frame as its first lenslet. The first lenslet accepted after
reset, after a BIST run, or after a closing lenslet opens a frame. A frame
that is closed by lenslet 255 is called complete.

4.3 Lookup and slopes
---------------------

For lenslet index ``i`` with row ``r = i[7:4]`` and column ``c = i[3:0]``, the
shifted row and column are ``r + SHIFT.row`` and ``c + SHIFT.col``, with both
shifts signed. If either lies outside 0 to 15, the lenslet is dropped.
Otherwise the map word at the shifted index ``16 * (r + SHIFT.row) + (c +
SHIFT.col)`` is read. If its bit 15 is 0 the lenslet is dropped, and otherwise
its bits 6:0 give the subaperture number ``s``. SHIFT is taken once per frame,
at the acceptance of the frame's first lenslet.

The reference word at the raw index ``i`` gives ``ref_x`` in bits 15:0 and
``ref_y`` in bits 31:16, both two's complement. The slopes are

``slope_x = sat16(cen_x - ref_x)`` and ``slope_y = sat16(cen_y - ref_y)``,

where ``cen_x`` and ``cen_y`` are taken as unsigned and ``sat16`` saturates to
the range -32,768 to 32,767. A dropped lenslet contributes nothing. Two
lenslets that map to the same ``s`` both contribute.

4.4 Throttle, latency and throughput
------------------------------------

A valid subaperture costs ``192 / LANES`` cycles of MAC work, 24 at 8
lanes. ``cen_ready`` is throttled on the work that has been accepted but not
done, in which a lenslet whose validity is not yet known counts as one
subaperture. In mid-frame up to eight subapertures may be owed, so that runs
of dropped lenslets do not starve the lanes. The bound is tighter for every
lenslet accepted two or more cycles after the acceptance of an index of 251
or higher, which sets the latency below: at 8 lanes no subaperture may be
owed besides the one being accepted, and at 12 lanes one.

The performance figures below hold for frames of all 256 lenslets that follow
such a frame, without contention, that is without AHB accesses to the macros,
BIST runs or resets.

.. table:: Performance at 8 lanes

   ============================================ ============== =====================================
   Figure                                       Limit          Measured from and to
   ============================================ ============== =====================================
   latency                                      150 cycles     rising edge of ``clk`` that accepts
                                                               lenslet 255, to the edge after which
                                                               ``irq`` is first seen high
   commit period, back-to-back frames of        3,222 cycles   between successive rises of ``irq``
   128 valid subapertures in a circular pupil
   ============================================ ============== =====================================

5 Reconstruction and commands
=============================

5.1 Arithmetic
--------------

For each frame the block computes, for every actuator ``a`` from 0 to 95,

``acc[a] = sum over contributing lenslets of C[a][2s] * slope_x + C[a][2s+1] * slope_y``

with 16-bit two's complement coefficients ``C``, 32-bit products and a 40-bit
two's complement accumulator, which cannot overflow over 256 lenslets. The
command is

``cmd[a] = clamp16((acc[a] * GAIN.gain + R) >>> GAIN.shift)``

where ``GAIN.gain`` is unsigned, ``>>>`` is an arithmetic shift, ``R`` is
``2^(GAIN.shift - 1)`` when ``GAIN.shift`` is above 0 and 0 otherwise, and
``clamp16`` limits to -32,768 to 32,767. Halves therefore round towards plus
infinity. The product and the sum are exact (57 bits). GAIN is taken once per
frame, at a point between the acceptance of the frame's closing lenslet and
its commit. A GAIN write that completes before the closing lenslet is accepted
applies to that frame, and the order of a write inside that window is free.

5.2 Commit
----------

The 96 commands of a frame are written into one half of the command memory.
The commit follows the last of the 96 writes, at which STATUS.commit is set,
STATUS.half gives the half and FRAMES is incremented. ``irq`` is
``STATUS.commit AND CTRL.irq_en``. A frame that had no valid lenslet still
commits a set of zero commands.

5.3 Command buffer handover
---------------------------

The command memory holds two sets, at addresses 0x00 and 0x80 of its 256
words. The ``clk`` side keeps the newest committed half and whether it has
been streamed, and whether a stream is outstanding, which it also learns from
the streamer's busy level after ``rst_n``. The rules are given below.

.. table:: Handover rules

   ===================================== ===========================================================
   Event                                 Outcome
   ===================================== ===========================================================
   drain starts, no stream outstanding   The set is written into the half that does not hold the
                                         newest committed set. After ``rst_n`` or a BIST run the
                                         first set is written into half 1.
   drain starts, a stream outstanding    The set is written into the half that is not being
                                         streamed. An unstreamed set in that half is lost, since
                                         the newer set replaces it. A stream that began before
                                         ``rst_n`` is outstanding until it ends.
   line-sync request, unstreamed set     That set is granted and marked as streamed.
   line-sync request, no unstreamed      If a drain is writing, the request waits and is granted
   set                                   at the commit. Otherwise it is dropped.
   line sync while streaming             Ignored on the ``pix_clk`` side.
   stream done                           The stream is no longer outstanding.
   ===================================== ===========================================================

A half that is being written is never granted, so a streamed set is never
torn. The streamer sends a request only when it is idle and its previous done
report has been acknowledged.

6 Mirror stream
===============

A line sync is a rising edge of ``line_sync``, sampled on ``pix_clk``. High
and low must each last at least one period. A ``line_sync`` that is high when
the ``pix_clk`` domain leaves reset counts as a line sync. A line sync that arrives while
the streamer is idle is sent to ``clk`` as a request, and is remembered until
it can be sent. On a grant, the streamer sends the 96 commands of the granted
half in actuator order, one a cycle, with ``mir_valid`` high for exactly 96
consecutive cycles. A line sync that arrives while the streamer waits for a
grant is either ignored or remembered and sent after that stream, and which
of the two is free. The first word follows the line sync by at most 24
periods of ``pix_clk`` when an unstreamed set exists. ``mir_data`` is 0 while
``mir_valid`` is low.

7 AHB-Lite slave
================

7.1 Transfers
-------------

The slave follows AHB-Lite with 32-bit data. Only word transfers (``hsize``
= 2) to word-aligned addresses are legal. A transfer to an unmapped address,
of another size, or to a macro while BIST is active gets a two-cycle ERROR
response and has no effect. IDLE and BUSY transfers get a zero-wait OKAY.
``hreadyout`` is high in reset. A transfer whose address phase falls inside
reset is ignored. Register writes take no wait state and register reads one,
because the read data is registered before ``hrdata``. Macro writes take one
wait state, map and reference reads three and matrix bank reads five, plus
any contention wait (section 7.3). A bank read takes two more than a map
read because its request and its data each pass one more register on the
way across the bank array. A read returns the value of every write that
completed before it, to a register or a macro. A contention wait is taken
by the transfer that meets the lanes, before its request is issued.

7.2 Memory map
--------------

The byte address map is given below.

.. table:: Memory map

   =============== ================= ==========================================================
   Address         Contents          Notes
   =============== ================= ==========================================================
   0x0000-0xBFFF   matrix banks      bank ``b`` at ``b * 0x1000``; 512 words of 64 bits, word
                                     ``w`` at ``8w`` (bits 31:0) and ``8w + 4`` (bits 63:32)
   0xC000-0xC3FF   references        256 words, word ``i`` at ``0xC000 + 4i``
   0xC400-0xC7FF   pupil map         256 words of 16 bits at ``0xC400 + 4i``; bits 31:16 read 0
   0xC800-0xC817   registers         section 7.4
   0xC818-0xFFFF   unmapped          ERROR
   =============== ================= ==========================================================

The coefficient ``C[a][2s + axis]``, for actuator ``a``, subaperture ``s`` and
axis 0 (x) or 1 (y), lies in bank ``b = a / 8``, in the 64-bit word
``w = 4s + 2 * axis + (a mod 8) / 4``, in bits ``16k + 15`` to ``16k`` with
``k = a mod 4``. Each word thus holds the four coefficients that a lane uses
in four successive steps.

7.3 Contention
--------------

Where requests meet on one resource, the outcome is given below.

.. table:: Contention outcomes

   ===================================== ==============================================================
   Requests                              Outcome
   ===================================== ==============================================================
   AHB and the MAC lanes on a bank       The lanes go first. The AHB access waits for the bank's next
                                         free cycle, at most 3 further cycles. A read returns the
                                         stored word and never disturbs the coefficients that the lane
                                         holds. A write of a coefficient during a frame is used by the
                                         reads that follow it, and which reads those are is free.
   AHB and the index unit on the map     AHB goes first and the lookup is held one cycle. A write
   or the references                     applies to every lenslet accepted after the write completes
                                         on the bus; for lenslets accepted earlier the order is
                                         free. Results are otherwise unaffected.
   AHB write of SHIFT during a frame     Applies from the next frame. A write that completes in the
                                         cycle of the frame's first acceptance has a free order.
   AHB write of GAIN during a frame      Section 5.1.
   AHB write of CTRL.run = 0 in a frame  ``cen_ready`` falls within two cycles. Accepted lenslets are
                                         processed and the frame stays open until run is set again.
   line sync and commit                  Section 5.3.
   BIST start during a frame             The frame is abandoned, as after ``rst_n``. The BIST engine
                                         waits until no stream is outstanding, then runs.
   BIST start during a stream            The stream runs to its end before BIST_EN rises.
   BIST start while BIST is active       Ignored.
   AHB macro access in flight when BIST  A write may or may not reach the macro, whose contents BIST
   becomes active                        then overwrites. A read returns undefined data with OKAY.
   resets and transfers                  Section 3.2 and 3.3.
   ===================================== ==============================================================

7.4 Registers
-------------

The registers are listed below. Reserved bits read 0 and ignore writes.
Writes to read-only registers are ignored with an OKAY response.

.. table:: Registers

   ======== ======== ====== ============ =======================================================
   Address  Name     Access Reset        Fields
   ======== ======== ====== ============ =======================================================
   0xC800   CTRL     RW     0x0000_0000  [0] run: accept centroids; [1] irq_en
   0xC804   SHIFT    RW     0x0000_0000  [4:0] row shift, signed; [12:8] column shift, signed
   0xC808   GAIN     RW     0x0000_0001  [15:0] gain, unsigned; [20:16] shift
   0xC80C   STATUS   R/W1C  0x0000_0000  [0] commit, W1C; [1] seq_error, W1C; [2] frame_open;
                                         [3] stream_busy; [4] bist_active; [5] half
   0xC810   FRAMES   RO     0x0000_0000  [15:0] commits since reset, wrapping
   0xC814   ID       RO     0x0A0C_0008  [31:16] 0x0A0C; [7:0] LANES
   ======== ======== ====== ============ =======================================================

STATUS.stream_busy is synchronized from ``pix_clk`` and lags the stream by up
to three ``clk`` cycles. STATUS.frame_open is 1 from the edge after the
acceptance of a frame's first lenslet until the edge of its commit.
STATUS.commit, STATUS.half and FRAMES change at the edge of the commit, at
which ``irq`` rises when CTRL.irq_en is 1, and STATUS.seq_error is set at the
edge after the acceptance that causes it. A W1C write that meets a setting
event in the same cycle leaves the bit set.

8 Memory BIST
=============

8.1 Algorithm
-------------

The BIST engine runs on ``clk`` and tests all fifteen macros in parallel
through their BIST ports, at one operation per cycle. It applies March C-
over the addresses 0 to 511 twice:

``up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)``

A 0 or 1 stands for a word of all zeros or all ones, written with every bit
enabled. A macro of 256 words takes only the operations at addresses 0 to 255
and is idle for the others, so it sees the same sequence over its own depth.
In the first pass every read goes through port A. The second pass is the port
B pass of the command memory, in which its reads go through port B and port A
only writes, so that port B's decoder and outputs see both backgrounds in
both address orders. The other macros take the second pass through port A as
before. The command memory is then read once more through port B with
``up(r0)`` over its 256 words. Every BIST port, port B's included, is clocked
by ``clk``. The elements and their length are listed below.

.. table:: BIST elements

   ======= ======================================= ============= ==============
   Element Operations                              Macros        ``clk`` cycles
   ======= ======================================= ============= ==============
   1 to 6  first pass, elements as above, port A   all fifteen   5,120
   .       r0 of address 0 on port B (restart)     ``u_cmd``     1
   1 to 6  second pass, ``u_cmd`` read on port B   all fifteen   5,120
   7       up(r0) on port B, 0 to 255              ``u_cmd``     256
   total                                                         10,497
   ======= ======================================= ============= ==============

Within each pass the elements are the six of March C- in the order given
above, of 512, 1,024, 1,024, 1,024, 1,024 and 512 cycles. The first cycle
of element 7 in the first pass starts the second pass, and its port B read of
address 0 is compared too.

Each macro's collar compares every read with the expected word, and keeps a
fail flag and the address of the first read that failed in the order of the
test. A stuck cell is thus reported at its own address, and a fault of port B
of the command memory at the first port B read that it corrupts. A run leaves every
word of a sound macro at 0, and the host must reload the matrix, the
references and the map afterwards.

8.2 Conditions and sequence
---------------------------

The state of the clocks and control pins during a run is given below.

.. table:: Conditions during a BIST run

   ======================= ==============================================================
   Signal                  Condition
   ======================= ==============================================================
   ``clk``                 running, at 120 MHz at most. The engine, the collars and every
                           macro port run on it.
   ``rst_n``               high. A fall aborts the run and clears its results.
   ``test_mode``,          0
   ``scan_en``
   ``tck``, ``trst_n``     needed for the start and for reading the status and results.
                           ``tck`` may stop between them. ``trst_n`` does not affect a run.
   ``pix_clk``,            needed only when a stream is still outstanding at the start,
   ``pix_rst_n``           because the engine waits for its end or for ``pix_rst_n``.
                           A stream that began before ``rst_n`` counts as outstanding.
                           After ``rst_n`` and its end, and without a line sync, no
                           stream is outstanding.
   ======================= ==============================================================

A start from the TAP (section 9) is taken in the ``clk`` domain. The engine
accepts it only when no run is active. It then parks the lanes and the index
pipeline, withholds grants and waits until no stream is outstanding, holds
every memory enable low for two cycles, raises BIST_EN, waits two more cycles
and runs the elements of section 8.1. At the end it holds every BIST enable
low for two cycles and lowers BIST_EN. One cycle later it sets done and
releases the functional logic, which starts as after ``rst_n`` except that the
registers keep their values and STATUS.frame_open reads 0. Its first memory
enable reaches the pins two cycles after the fall of BIST_EN. No memory
enable is high in the cycle before or the cycle after a change of BIST_EN at
the macro pins. With no stream outstanding, done rises 10,505 ``clk`` cycles
after the start is accepted. While the run is active, STATUS.bist_active
reads 1 over AHB-Lite and ``cen_ready`` is low.

A start that reaches the engine while a run is active is ignored. A start
after a run clears done, pass and every result at once and begins a new run
with the mask and address that it carries. ``rst_n`` clears the results,
done and pass. ``trst_n`` and a TAP reset by ``tms`` leave them unchanged.

8.3 Results
-----------

Each macro has a 10-bit result in BIST_RESULT (section 9.3). Its upper bit is
the fail flag and its lower nine bits hold the first failing address. A macro
that passed reads 0. The macros, their bit positions and the address bits that
carry information are given below.

.. table:: BIST results by macro

   ====== ============== ============ ========= ============= ==========================
   Macro  Instance       Words x bits Fail flag Address bits  Address meaning
   ====== ============== ============ ========= ============= ==========================
   0      ``u_bank_0``   512 x 64     9         8:0           word address 0 to 511
   1      ``u_bank_1``   512 x 64     19        18:10         word address 0 to 511
   2      ``u_bank_2``   512 x 64     29        28:20         word address 0 to 511
   3      ``u_bank_3``   512 x 64     39        38:30         word address 0 to 511
   4      ``u_bank_4``   512 x 64     49        48:40         word address 0 to 511
   5      ``u_bank_5``   512 x 64     59        58:50         word address 0 to 511
   6      ``u_bank_6``   512 x 64     69        68:60         word address 0 to 511
   7      ``u_bank_7``   512 x 64     79        78:70         word address 0 to 511
   8      ``u_bank_8``   512 x 64     89        88:80         word address 0 to 511
   9      ``u_bank_9``   512 x 64     99        98:90         word address 0 to 511
   10     ``u_bank_10``  512 x 64     109       108:100       word address 0 to 511
   11     ``u_bank_11``  512 x 64     119       118:110       word address 0 to 511
   12     ``u_map``      256 x 16     129       128:120       bits 7:0, bit 8 reads 0
   13     ``u_ref``      256 x 32     139       138:130       bits 7:0, bit 8 reads 0
   14     ``u_cmd``      256 x 16,    149       148:140       bits 7:0, bit 8 is 1 when
                         two ports                            the first failure was a
                                                              port B read (second pass
                                                              or element 7)
   ====== ============== ============ ========= ============= ==========================

In general, macro ``n`` has its fail flag at bit ``10n + 9`` and its address
in bits ``10n + 8`` to ``10n``. BIST_STATUS.pass is 1 when all fifteen fail
flags are 0.

8.4 Test program
----------------

The program below runs BIST over all fifteen macros and reads every result.
Each scan starts and ends in Run-Test/Idle, and every register shifts least
significant bit first, so the first bit on ``tdi`` and ``tdo`` is bit 0. The
expected values are those of a sound block.

.. table:: BIST test program

   ==== ============================================= ======================= ==========================
   Step Action                                        Shifted in (``tdi``)    Expected out (``tdo``)
   ==== ============================================= ======================= ==========================
   1    ``rst_n``, ``pix_rst_n`` and ``trst_n`` low    .                       .
        for 100 ns or more with ``clk`` and ``tck``
        running, then high. Five ``tck`` cycles with
        ``tms`` at 1, then one at 0 to reach
        Run-Test/Idle.
   2    IR scan                                       0x8 (BIST_CTRL)         0x5, the IR capture
   3    DR scan of 25 bits. Update-DR sends the       0x000_0001              0x000_0000
        start.
   4    IR scan                                       0x9 (BIST_STATUS)       0x5
   5    DR scan of 3 bits, repeated until done is 1   0x0                     0x2 (busy) while running,
        and busy is 0                                                         then 0x5 or 0x1
   6    one more DR scan of 3 bits                    0x0                     0x5 (pass, done)
   7    IR scan                                       0xA (BIST_RESULT)       0x5
   8    DR scan of 150 bits                           0                       0, every fail flag clear
   ==== ============================================= ======================= ==========================

Done must be seen within 50,000 ``clk`` cycles (417 us at 120 MHz) of the
Update-DR of step 3. A gate-level run of the layout of release 1.1 at the nominal
clocks saw done at the TAP 10,542 ``clk`` cycles after it (88 us). At the
nominal clocks a program can also stay in Run-Test/Idle for 2,000 ``tck``
cycles (100 us) instead of polling, and then read BIST_STATUS twice. Release
1.0 took 5,406 cycles, and a program written for it that waits 1,000 ``tck``
cycles reads busy on release 1.1.

At the nominal clocks the first capture of step 5 already shows busy at 1 and
done at 0, which confirms that the start was taken. done, busy and pass cross
to ``tck`` through separate synchronizers, so the capture at which done first
reads 1 may still show pass at 0. The pass bit is therefore taken from step 6.
A failing block shows pass at 0 in step 6 and, in step 8, the fail flag and
first failing address of each failing macro (section 8.3).

8.5 Diagnostic runs
-------------------

A start can name a set of macros in its mask and one address. Every read of
those macros at that address is then compared with the inverted expected word,
so a sound macro fails at that address. The run is otherwise the same. A named
macro of 512 words reports a failure at the address. A named macro of 256 words
reports one only when the address is below 256. For the command memory the
reported bit 8 is then 0, because the first read at that address goes through
port A. The macros that are not named are tested as in a normal run, and
BIST_STATUS.pass is 0 when any macro fails. For example, the BIST_CTRL value 0x0A5_0003 names macro 0 at address
0x0A5, and a sound block then reports result 0x2A5 for macro 0 and 0 for the
others.

9 TAP
=====

9.1 Controller
--------------

The controller follows the IEEE 1149.1 state machine with a 4-bit instruction
register, whose capture value is 0b0101. ``tms`` and ``tdi`` are sampled on the
rising edge of ``tck``, at 20 MHz at most. ``tdo`` and ``tdo_en`` change on the
falling edge. ``tdo_en`` is high from the falling edge in Shift-IR or Shift-DR
to the falling edge in the following Exit1 state, and ``tdo`` is 0 while
``tdo_en`` is low. The instruction register and every data register shift
from ``tdi`` towards ``tdo``, least significant bit first. A new instruction
takes effect at the rising edge that leaves Update-IR, and the action of
Update-DR takes place at the rising edge that leaves Update-DR. The block has
no boundary-scan register, because its pins are not chip pins.

The controller is reset in two ways. ``trst_n`` low puts it into
Test-Logic-Reset at once and clears its registers asynchronously. After
``trst_n`` rises, the controller stays in Test-Logic-Reset for two rising
edges of ``tck`` whatever ``tms`` is, and follows ``tms`` from the third edge
on. Five rising edges of ``tck`` with ``tms`` at 1 also bring it to
Test-Logic-Reset from any state. In Test-Logic-Reset the instruction register
holds IDCODE. Neither reset affects a BIST run or its results. A start request
that is still crossing to ``clk`` when ``trst_n`` falls can be lost.

9.2 Instructions
----------------

The instructions are listed below. Every code other than 0x1, 0x8, 0x9 and
0xA selects the 1-bit bypass register.

.. table:: TAP instructions

   ========== ============== ======= ============================ ==================================
   Code       Instruction    Length  Capture-DR loads             Update-DR
   ========== ============== ======= ============================ ==================================
   0x1        IDCODE         32      0x10A0_C001                  no action
   0x8        BIST_CTRL      25      0                            sends a start request when bit 0 is
                                                                  1, with bits 24:1 (section 9.3)
   0x9        BIST_STATUS    3       pass, busy and done          no action
   0xA        BIST_RESULT    150     the fifteen results while    no action
                                     they are held, 0 otherwise
   0x0, 0x2   BYPASS         1       0                            no action
   to 0x7,
   0xB to 0xF
   ========== ============== ======= ============================ ==================================

IDCODE is selected after either reset. BIST_CTRL cannot be read back, because
it captures 0.

9.3 Data registers
------------------

The fields of the IDCODE register are given below.

.. table:: IDCODE fields

   ======== ==================== =========
   Bits     Field                Value
   ======== ==================== =========
   31:28    version              0x1
   27:12    part number          0x0A0C
   11:1     manufacturer         0x000
   0        fixed                1
   ======== ==================== =========

The fields of BIST_CTRL are given below. The register is loaded by a DR scan
and acts at Update-DR.

.. table:: BIST_CTRL fields

   ======== ==================== ===============================================================
   Bits     Field                Function
   ======== ==================== ===============================================================
   0        start                1 sends a start request at Update-DR. 0 sends nothing.
   15:1     diagnostic mask      bit ``n + 1`` names macro ``n`` for a diagnostic run (section
                                 8.5). 0 for a normal run.
   24:16    diagnostic address   address of the diagnostic compare, used only with a mask
   ======== ==================== ===============================================================

The start request is a one-cycle pulse on ``tck`` that the crossing to ``clk``
takes only if it is ready in that cycle. It is ready once the ``clk`` domain
has left reset and the previous start has been acknowledged, which takes about
six ``tck`` cycles at the nominal clocks, so a program that follows section 8.4
does not lose a start. A start sent while ``rst_n`` is low or the ``clk``
domain is still leaving reset is dropped without notice.

The fields of BIST_STATUS are given below.

.. table:: BIST_STATUS fields

   ======== ============ ==============================================================
   Bits     Field        Meaning
   ======== ============ ==============================================================
   0        done         1 from the end of a run until the next accepted start or
                         ``rst_n``
   1        busy         1 from the acceptance of a start until done
   2        pass         1 with done when all fifteen fail flags are 0. 0 while a run
                         is active and after ``rst_n``.
   ======== ============ ==============================================================

The three bits are synchronized from ``clk`` each through its own two-flop
synchronizer, so a change reaches Capture-DR after two to three rising edges
of ``tck``. ``trst_n`` clears the synchronizers, which show the engine's values
again before the first BIST_STATUS capture that can follow the reset.

The fields of BIST_RESULT are given below, for macro ``n`` from 0 to 14 as
numbered in section 8.3.

.. table:: BIST_RESULT fields

   ================== =================== ==================================================
   Bits               Field               Meaning
   ================== =================== ==================================================
   10n + 8 to 10n     first fail address  address of the first read of macro ``n`` that
                                          failed, 0 if none
   10n + 9            fail                1 if a read of macro ``n`` failed
   ================== =================== ==================================================

Capture-DR loads the results only while they are held, that is while the
synchronized done is 1 and no start has been sent since done was last seen at
0. In every other case it loads 0, so a capture never samples results that
are changing.

10 Scan protocol
================

10.1 Chains
-----------

The flow replaces every flip-flop of the block by a mux-D scan flip-flop with
asynchronous clear (``sg13g2_sdfrbpq``) after floorplanning, and stitches them
after global placement into eight chains, chain ``n`` from ``scan_in[n]`` to
``scan_out[n]``. The chains are balanced to within one register, ordered by
placement, and each starts and ends on a ``clk`` register. The macros and the latches of the clock gates are not in the
chains. In test mode every domain runs on ``scan_clk``, through its own clock
multiplexer and clock tree, as given below with the register counts of the
layout of release 1.2.

.. table:: Scan clock of each domain

   =========== ==================== ====================================== ========== ======
   Domain      Multiplexer          Active edge of ``scan_clk``            Registers  Chain
   =========== ==================== ====================================== ========== ======
   ``clk``     ``u_clk_mux``        rising                                 9,013      0 to 7
   ``pix_clk`` ``u_pix_clk_mux``    rising                                 54         7
   ``tck``     ``u_tck_mux``        rising, falling for ``u_tap.tdo`` and  239        6
                                    ``u_tap.tdo_en``
   =========== ==================== ====================================== ========== ======

The registers of the ``pix_clk`` and ``tck`` domains each form one segment
inside a ``clk`` chain. A lockup latch (``sg13g2_dllrq_1``) is placed at every
change of domain along a chain, four in the layout of release 1.2. Its gate is
the clock of the register ahead of it, and it is open while that clock is
low. The three domain trees are balanced for ``scan_clk`` but remain separate
trees, and the latch passes each bit half a period after the launching edge,
so the shift across the domain boundary holds whatever the skew between the
trees. A lockup latch adds no shift cycle.

The two falling-edge registers of the TAP, ``u_tap.tdo_en`` and
``u_tap.tdo``, follow the first rising-edge register of the ``tck`` segment.
The first of them takes that register's bit at the falling edge of the same
cycle and adds no shift cycle, so chain 6 shifts in one cycle fewer than it
has registers.

10.2 Chain order file
---------------------

The flow writes the chain order to ``scan_chains.txt`` when it stitches the
chains, in the results folder of its variant, beside the final database
(``build/flow/results/ihp-sg13g2/nyasa_aoc/base_eco_eco/scan_chains.txt`` for
the layout of release 1.2). Each ECO stage copies the file into the results of
its own variant and rewrites it where it reorders synchronizer stages or adds
registers. The
hand-off views carry it as ``nyasa_aoc_scan_chains.txt``. The file holds one
section per chain, with the lines below.

.. table:: Lines of the chain order file

   ============ ===================================================================================
   Line         Fields
   ============ ===================================================================================
   header       ``chain N  scan_in[N] to scan_out[N]  registers R  shift cycles S``, with ``R``
                the count of registers and ``S`` the count of shift cycles
   register     instance name, domain clock (``clk``, ``pix_clk`` or ``tck``), active edge
                (``rising`` or ``falling``), x and y of the cell centre in um
   lockup latch ``latch``, instance name, then the domains it joins (``clk to tck``)
   ============ ===================================================================================

The registers are listed in shift order from ``scan_in[N]`` to
``scan_out[N]``. The first register listed takes ``scan_in[N]`` at its scan
input, and the last one drives ``scan_out[N]``. The port buffers and hold
delay cells on the scan ports add no stage. A latch line stands between the
two registers that the latch joins. The domain clock names the functional
clock of the register's domain, and in test mode every domain runs on
``scan_clk``. For the layout of release 1.2 the file gives the figures below.

.. table:: Chains of the layout of release 1.2

   ======== ========== ============= ===============================================
   Chain    Registers  Shift cycles  Lockup latches
   ======== ========== ============= ===============================================
   0, 1     1,164      1,164         none
   2 to 5   1,163      1,163         none
   6        1,163      1,162         ``clk to tck`` and ``tck to clk``
   7        1,163      1,163         ``clk to pix_clk`` and ``pix_clk to clk``
   ======== ========== ============= ===============================================

The chains hold 9,306 registers. A load or an unload takes as many shift
cycles as the longest chain, 1,164, and the shorter chains take pad bits
ahead of their patterns. The file is written anew for each layout, and its
header counts take precedence over the figures above.

10.3 Test pins, resets and clock gates
--------------------------------------

The test pins and the resets are held as below in the two scan modes.

.. table:: Pins in the scan modes

   ============== =========== =========== =================================================
   Pin            Shift       Capture     Effect when ``test_mode`` is 1
   ============== =========== =========== =================================================
   ``test_mode``  1           1           selects ``scan_clk`` in the three clock
                                          multiplexers, takes every domain's reset from
                                          ``rst_n``, bypassing the synchronizers, and holds
                                          every macro enable and BIST_EN at 0
   ``scan_en``    1           0           1 selects the scan input of every register and
                                          opens every clock gate; changed only in an idle
                                          ``scan_clk`` cycle (section 10.5)
   ``scan_clk``   shift       one pulse   clock of every register and macro port
                  clock
   ``rst_n``      1           1           asynchronous clear of every register of all
                                          three domains
   ``pix_rst_n``  1           1           clears only ``u_pix_rst_sync`` and the two
                                          capture flip-flops of ``u_pix_peer_reset``
   ``trst_n``     1           1           clears only ``u_trst_sync``
   ============== =========== =========== =================================================

``rst_n`` low in either mode would clear the chains, and ``pix_rst_n`` and
``trst_n`` low would clear the synchronizer registers that are part of the
chains. The clears are therefore neither timed nor tested by scan patterns.
The peer-reset indication from ``pix_clk`` to ``clk`` is held inactive in test
mode. ``clk``, ``pix_clk`` and ``tck`` are not used in test mode.

The 177 clock gates (``sg13g2_slgcp_1``) take ``scan_en`` on their test
enable. In shift every gate is open, so every register shifts on every
``scan_clk`` edge. In capture each gate passes the pulse only when its
functional enable, computed from the chain contents, is 1. The gates serve
the AHB-Lite CTRL, SHIFT and GAIN registers and its write and read data
registers, the accumulator entries and the multiplier path of each lane, the
slope queue entries, the skid queue and read stage of the index unit, the
host read data of each channel, the two capture registers of each matrix
bank, the port B capture register of the command memory and the result
registers of every BIST collar.

10.4 Memories in the scan modes
-------------------------------

The macros are not in the chains, but in test mode both of their ports and
their BIST clocks run on ``scan_clk``. Their enables, addresses and BIST_EN
come from scan registers, so a gate beside each macro holds every enable
(A_MEN, A_BIST_MEN, and on the command memory B_MEN, B_BIST_MEN and
B_BIST_REN) at 0 and BIST_EN at 0 while ``test_mode`` is 1. Shift and capture
therefore neither read nor write a macro, the contents are kept, and each
macro output holds the word of its last read before ``test_mode`` rose. The
pattern generator must still take every macro output, and so the capture
registers at the macro outputs after a capture pulse, as unknown. Release 1.0
had no such gates, so its macros were read and written at random in test
mode.

The gates open as soon as ``test_mode`` falls, so the scan data left in the
BIST and functional registers would then reach the macro pins. Step 6 of the
protocol therefore clears every register with ``rst_n`` before
``test_mode`` falls.

10.5 Protocol
-------------

A scan test proceeds as below.

1. With no BIST run active and ``clk``, ``pix_clk``, ``tck`` and
   ``scan_clk`` all low, set ``test_mode`` to 1, and hold it there for the
   whole test. The clock multiplexers are plain multiplexers, so a change of
   ``test_mode`` while a clock is high can cut a pulse short.
2. Hold ``rst_n``, ``pix_rst_n`` and ``trst_n`` at 1 through shift and
   capture.
3. With ``scan_clk`` low, set ``scan_en`` to 1. Shift with ``scan_clk`` at
   50 MHz at most and a 50% duty cycle, for the shift count of the longest
   chain. ``scan_in`` is sampled on the rising edge, and ``scan_out`` changes
   after it, so it is strobed before the next rising edge. After as many
   shift cycles as the chain's count, the bit shifted in first sits in the
   last register listed in the chain order file. The first bit out is that
   register's content, which is on ``scan_out`` before the first shift edge.
4. After the last shift pulse, leave one idle ``scan_clk`` cycle, in which
   ``scan_clk`` stays low throughout, and set ``scan_en`` to 0 within its
   first 8 ns. Give one capture pulse, then leave another idle cycle and set
   ``scan_en`` back to 1 within its first 8 ns.
5. Shift the response out while the next pattern is shifted in, and repeat
   from step 4.
6. To leave scan test, stop ``scan_clk`` low, set ``scan_en`` to 0 and
   ``rst_n`` to 0, which clears every register while ``test_mode`` is 1. Then
   set ``test_mode`` to 0 with every clock low, and apply ``rst_n``,
   ``pix_rst_n`` and ``trst_n`` as in section 3.2 before the functional
   clocks start. The macro contents are kept.

``scan_en`` reaches 9,306 scan multiplexer selects and 177 clock-gate test
enables through a buffer tree, whose repeaters on the latest paths are sized
up in the ECO rounds until every pin is reached within 8 ns of the pin at the
slow corner (7.1 ns on the release 1.2 layout). The timing sign-off of the
shift and capture modes bounds every ``scan_en`` path by 12 ns, the 60% of
the period that is left after a change at 8 ns, and finds its worst setup
slack in those modes at +1.00 ns. The change therefore settles within its idle cycle, and one
idle cycle before and one after each capture pulse are enough at 50 MHz.
The falling-edge TAP registers ``u_tap.tdo`` and ``u_tap.tdo_en`` would see
a change of ``scan_en`` inside a normal cycle too late, which is why the
change is made only in an idle cycle. ``test_mode`` is held constant by case
analysis in both modes, so its changes are not timed, and the protocol makes
them with every clock low. The port budgets of the scan pins are given in
the Nyasa-AOC integration notes, section 4.
