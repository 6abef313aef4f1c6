.. ===========================================================================
.. specification.rst : Heerlen-SDM soft QAM demapper datasheet
.. ===========================================================================

=========================================
Heerlen-SDM soft QAM demapper
=========================================

1. Description
==============

Heerlen-SDM is the soft QAM demapper of a DOCSIS 4.0 cable modem SoC. It sits
between the frequency deinterleaver and the LDPC decoder. It accepts two cells
per cycle on ``clk`` (1.06 GHz, 943 ps), equalizes each cell with the channel
estimate of its subcarrier, and returns twelve 6-bit max-log likelihoods per
cell. Each subcarrier has a map entry that holds its channel estimate, its
noise variance and its likelihood scale. The noise variance is tracked from the
hard-decision error of every cell, and the channel estimate is averaged from
scattered pilots interpolated across frequency.

The block is built in ASAP7 as eight identical hardened partitions
(``sdm_mapbank``, instances ``u_part0`` to ``u_part7``) around a central spine
in the top level ``sdm_top``. Partition ``n`` holds lane ``n`` and bank ``n``.
Bank ``b`` owns every subcarrier whose index modulo 8 is ``b``, at entry
address ``index[14:3]``. The spine holds the dispatcher, the crossbar, the
pilot smoother, the output packer, the APB slave and the configuration
registers.

The main figures are listed in the following table.

=========================  =======================================
Parameter                  Value
=========================  =======================================
Core clock                 ``clk``, 943 ps (1.06 GHz)
APB clock                  ``pclk``, 4 ns, asynchronous to ``clk``
Input rate                 two 48-bit cells per cycle
Output                     two cells of twelve 6-bit likelihoods
Modulation                 square Gray QAM, 2 to 12 bits per cell
Subcarriers                32,768 (15-bit index)
Map                        8 banks x 4,096 entries x 64 bits
SRAMs                      128 ``fakeram_256x64``, 16 per bank
Sustained throughput       at least 1.9 cells per cycle
Lookup round trip          8 cycles to any bank without contention
Likelihood units per lane  ``LLR_UNITS`` (3 or 4), see section 11
=========================  =======================================

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The clocks are listed in the following table. Setup uncertainty is 28 ps and
hold uncertainty 8 ps on every clock.

========  ====  ==================  ===================  ====================
Clock     Port  Period in ``func``  Period in ``shift``  Domain
========  ====  ==================  ===================  ====================
``clk``   clk   943 ps              10 ns                core, all partitions
``pclk``  pclk  4 ns                10 ns                APB slave
========  ====  ==================  ===================  ====================

Setup is closed at the SS corner (0.63 V, 100 C) and hold at the FF and SS
corners, with 5% on-chip variation on cells and nets and a further 10% on the
SRAMs, whose views are typical only.

2.2 Modes
---------

In mode ``func`` the inputs ``scan_en`` and ``test_mode`` are held at 0. In mode
``shift`` both are held at 1 and every clock runs at 100 MHz. Every register
except the first stages of the synchronizers is on a scan chain. Clock gates
take a test enable from ``scan_en`` or ``test_mode``, so every gated register
is clocked in ``shift``.

2.3 Resets
----------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both ports are
asynchronous and active low. Each is taken into its own domain by a
two-stage synchronizer (``sdm_reset_sync``) that synchronizes assertion as well
as release. Every register of the domain that needs a reset takes a synchronous
reset from the synchronizer's output, so the whole domain enters and leaves
reset on one clock edge. No ASAP7 scan flip-flop has an asynchronous reset.
Data registers that are always written before they are read have no reset.

The top forwards the core reset to each partition through one register in the
spine, and the partition registers it at its ``rst_n`` pin. A partition
therefore enters and leaves reset two cycles after the spine. The spine does
not send anything to a partition until that partition reports ``sts_ready``.

The outputs ``cell_ready``, ``llr_valid`` and ``pready`` come from registers
that the synchronous reset of their own domain clears. A port therefore never
accepts or offers a transfer in a cycle in which the logic behind it is in
reset, and the port changes on a clock edge of its own domain, so a running
neighbour always sees a clean handshake.

A reset of one domain alone has the following effect.

===========  ===============================================================
Reset        Effect
===========  ===============================================================
``rst_n``    The spine and all partitions are cleared: cells and results in
             flight are dropped, ``cell_ready`` and ``llr_valid`` fall,
             configuration registers and sticky bits return to their reset
             values. After release each bank writes its default entry to
             every address (section 6.6). Until every bank is ready,
             ``cell_ready`` stays low, pilots are ignored, and an APB access
             to a core register or to the map ends with ``pslverr``. An APB
             access that was in progress ends within 6 ``pclk`` cycles of
             the reset, with ``pslverr`` unless the core's acknowledge was
             already on its way, in which case it ends normally. Whether an
             APB map write issued before the reset reached the map is not
             defined, since the map is initialized again.
``presetn``  The APB slave returns to idle and ``pready`` falls. The core
             domain keeps running. A core access whose request the core has
             already seen is completed by the core (an APB map write then
             reaches the map), and the APB side waits until that access's
             acknowledge has returned low before it starts another core
             access. The core has seen an access cut after its setup phase,
             unless that access was still waiting for an earlier command
             that ``presetn`` cut. One cut in its setup phase or in that wait
             may or may not be completed. The core takes its own copy of a map
             command's index and entry when it starts the command, so a new
             request cannot change a command in progress. ``MAP_INDEX``,
             ``MAP_DATA0`` and ``MAP_DATA1`` return to 0, and a map read
             that the reset cut off does not load them.
===========  ===============================================================

The minimum reset lengths follow from the synchronizers and the handshake.

===========  =================  ===========================================
Reset        Minimum low time   Reason
===========  =================  ===========================================
``rst_n``    8 ``clk`` cycles   two synchronizer stages, one spine and one
                                partition register, with margin for a pulse
                                that starts between edges
``presetn``  4 ``pclk`` cycles  two synchronizer stages, with margin
===========  =================  ===========================================

After ``rst_n`` is released the map initialization takes 4,096 cycles, and the
APB side learns of it through the synchronized ready flag within three ``pclk``
cycles. An APB request that was pending when the core was reset is therefore
always aborted by the APB side before the core becomes ready again, and the
core never acts on a request that it saw only in reset or during
initialization.

3. Number formats
=================

3.1 Cell
--------

A beat of ``cell_data`` carries two cells, the earlier one in bits 47:0 and the
later one in bits 95:48. Every beat carries two cells. A cell is laid out as
the following table shows.

=====  =========  ===================================================
Bits   Field      Meaning
=====  =========  ===================================================
11:0   ``ri``     received in-phase sample, two's complement, in LSB
23:12  ``rq``     received quadrature sample
38:24  ``index``  subcarrier index, 0 to 32,767
42:39  ``nbits``  bits per cell: 2, 4, 6, 8, 10 or 12; any other value
                  is illegal
43     ``first``  first cell of a symbol; carried, not used by the
                  demapper
47:44  reserved   ignored
=====  =========  ===================================================

3.2 Pilot
---------

A pilot holds a channel estimate at a pilot subcarrier.

=====  ================================  ===================================================
Bits   Field                             Meaning
=====  ================================  ===================================================
11:0   ``hi``                            channel estimate, in-phase, two's complement, Q1.10
23:12  ``hq``                            channel estimate, quadrature, Q1.10
38:24  ``index``                         pilot subcarrier index
39     ``last``                          last pilot of the symbol
=====  ================================  ===================================================

3.3 Map entry
-------------

A map entry is 64 bits.

=====  ==========  ==================================================
Bits   Field       Meaning
=====  ==========  ==================================================
15:0   ``chan_i``  channel estimate h, in-phase, two's complement,
                   Q1.14
31:16  ``chan_q``  channel estimate h, quadrature, Q1.14
47:32  ``noise``   noise variance at the receiver input, F16, unit
                   2^-20 LSB^2
63:48  ``scale``   \|h\|^2 / noise, F16, unit 2^-30 LSB^-2
=====  ==========  ==================================================

The default entry that initialization writes has ``chan`` = (1.0, 0)
(16384, 0), ``noise`` = 1024 LSB^2 (m = 1024, e = 20) and ``scale`` = 1/1024
LSB^-2 (m = 1024, e = 10), which is the scale that section 5.3 gives for that
channel and noise. The entry is 0x5400_A400_0000_4000.

3.4 The F16 floating-point format
---------------------------------

``noise``, ``scale`` and the hard-decision error use a 16-bit unsigned
floating-point format with a 5-bit exponent ``e`` in bits 15:11 and an 11-bit
mantissa ``m`` in bits 10:0, without a hidden bit. Its value is
``m * 2^e`` units of its field. Results of the design are normalized
(m >= 1024) unless e = 0. An entry written over APB may hold any pattern, and
every computation takes its value as ``m * 2^e``.

Conversion of a non-negative integer ``X`` with ``f`` fractional bits, that is
of the value ``X * 2^-f``, to F16 is written ``to_f16(X, f)``. It rounds to
nearest with ties upward and saturates.

1. If X = 0 the result is m = 0, e = 0.
2. Let ``s = msb(X) - 10 - f``, where ``msb`` is the position of the highest
   set bit. If s <= 0 then e = 0 and ``sh = f``, else e = s and ``sh = s + f``.
3. ``m = X`` if sh = 0, else ``m = (X + 2^(sh-1)) >> sh``.
4. If m = 2048 then m = 1024 and e = e + 1.
5. If e > 31 then m = 2047 and e = 31.

3.5 Likelihood output
---------------------

A beat of ``llr_data`` carries the two cells of one input beat in the same
order, 72 bits each. Slot ``s`` of a cell (bits ``6s+5:6s`` of its 72 bits) is
a 6-bit two's-complement likelihood in the range -31 to +31. For a cell with
``w = nbits/2`` bits per axis, slots 0 to w-1 carry the in-phase label bits,
most significant first, slots w to 2w-1 the quadrature label bits, and the
remaining slots are zero. A positive likelihood means that the bit is more
likely 0. The least significant bit of a likelihood is 0.5 (natural log).

4. Lane
=======

4.1 Flow of a cell
------------------

A lane receives one cell at most every four cycles from the dispatcher. On
arrival it issues the lookup of the cell's map entry and parks the cell in its
in-order buffer of eight cells. Entries return in issue order. The head cell,
once its entry is back, passes through the reciprocal, the equalizer, the
slicer and ``LLR_UNITS`` likelihood units, each of which produces one slot per
cycle, so a cell of ``nbits`` bits occupies the units for
``ceil(nbits / LLR_UNITS)`` cycles. The finished cell goes to the packer on the
``res_`` port, and the hard-decision error of every legal cell goes to the
owning bank on the ``wbq_`` port.

4.2 Channel power and its floor
-------------------------------

From the entry's channel estimate ``ci``, ``cq`` (Q1.14):

* ``hh = (ci*ci + cq*cq) >> 12``, an unsigned 20-bit value in units of 2^-16
* ``hf = max(hh, cfg_h2_floor, 1)``, the floored channel power

4.3 Reciprocal
--------------

Let ``p = msb(hf)`` (0 to 19). The 14-bit normalized power is
``hn = hf >> (p - 13)`` for p >= 13 and ``hn = hf << (13 - p)`` otherwise, so
that 8192 <= hn <= 16383. The reciprocal is
``R = floor((2^27 - 1) / hn)``, which lies between 8192 and 16383. Then
1/hf is approximately ``R * 2^-(14+p)``.

4.4 Equalizer
-------------

With the received sample ``ri``, ``rq`` (integers):

* ``yi = ri*ci + rq*cq`` and ``yq = rq*ci - ri*cq`` (units of 2^-14 LSB)
* ``zi = (yi * R + 2^(sh-1)) >> sh`` and likewise ``zq``, with
  ``sh = 10 + p``, using an arithmetic shift
* both are saturated to the range -16384 to 16383

``z`` is the equalized cell in units of 2^-2 LSB (Q.2).

4.5 Constellation and slicer
----------------------------

The constellations are nested and share one peak amplitude. An axis with
``L = 2^w`` levels has its points at ``x(k) = k*D + D/2 - 8192`` (Q.2) for
k = 0 to L-1, with the point spacing ``D = 2^(14-w)``. For 4096-QAM the points
are the odd multiples of 32 LSB up to +/-2016 LSB, and for QPSK they are
+/-1024 LSB. Point ``k`` carries the label ``gray(k) = k ^ (k >> 1)``, most
significant bit first.

Each axis is sliced to ``k = clamp((z + 8192) >> (14 - w), 0, L - 1)`` with an
arithmetic shift. ``x(k)`` is then the nearest point.

4.6 Likelihoods
---------------

For label bit ``j`` of an axis (j = 0 is the most significant), let
``q = w - 1 - j``. Bit ``q`` of ``gray(k)`` is the hard decision ``v``. The
labels change between points ``B - 1`` and ``B`` for every boundary
``B = 2^q + n * 2^(q+1)``. The nearest opposite-bit candidates are:

* ``nb = (((k + 2^q) >> (q+1)) << (q+1)) + 2^q``, the next boundary above k;
  ``c_hi = nb`` exists if nb <= L - 1
* ``pb = nb - 2^(q+1)``; ``c_lo = pb - 1`` exists if pb >= 1

If only one candidate exists it is ``c``. If both exist, ``c = c_hi`` when
``2z > x(c_lo) + x(c_hi)``, else ``c = c_lo``. Both candidates are equally far
from z on a tie, so the tie rule does not change the result.

The difference of squared distances (units of 2^-4 LSB^2) is

``delta = (k - c) * D * (2z - x(k) - x(c))``,

which is never negative and is below 2^30. With the entry's scale
``m_s``, ``e_s``, the likelihood magnitude is

``mag = min(31, (delta * m_s + 2^(t-1)) >> t)`` with ``t = 33 - e_s``,

that is ``round(2 * delta * 2^-4 * scale)``. The slot holds ``+mag`` when
v = 0 and ``-mag`` when v = 1.

4.7 Hard-decision error
-----------------------

With ``di = zi - x(ki)`` and ``dq = zq - x(kq)``, the error sent to the tracker
is ``err = to_f16(hf * (di*di + dq*dq), 0)``, which is the noise seen at the
receiver input, ``|h|^2 |z - s|^2``, in units of 2^-20 LSB^2.

4.8 Illegal bit counts
----------------------

A cell whose ``nbits`` is not 2, 4, 6, 8, 10 or 12 still takes its lookup and
its place in the output order. All twelve of its slots are zero, it sends no
write-back, and the lane raises ``sts_illegal`` for one cycle, which sets the
sticky bit ``ILLEGAL`` in the spine.

5. Map updates
==============

5.1 Tracker
-----------

A write-back carries a subcarrier's hard-decision error ``err`` (F16). The
bank reads the entry and computes, with ``a = ALPHA`` (0 to 8):

* ``Vn = m_n << e_n`` and ``Ve = m_err << e_err``
* ``X = Vn * (2^a - 1) + Ve``
* ``n1 = to_f16(X, a)``, the value of ``noise + (err - noise) * 2^-a``
  rounded once
* ``noise' = n1`` if its value is at least the value of ``NOISE_FLOOR``,
  else ``NOISE_FLOOR``

``ALPHA`` is limited to 8 because the stored mantissa has 11 bits. At
``a = 8`` a step of the recursion moves the estimate by at least half an LSB
of its mantissa once the error differs from the estimate by more than 1/8 of
it, so under a steady error the estimate settles between 8/9 and 8/7 of that
error, whether the noise rises or falls. At ``a = 12`` a zero error would leave
the estimate unchanged. Larger values written over APB read back as 8.

The scale is then recomputed (section 5.3) and ``noise`` and ``scale`` are
written. ``chan`` is not changed.

5.2 Pilot averaging
-------------------

A pilot update carries an interpolated estimate ``hp`` (Q1.14). With
``b = BETA`` (0 to 15), each component becomes

* ``chan' = hp`` for b = 0
* ``chan' = (chan * (2^b - 1) + hp + 2^(b-1)) >> b`` otherwise (arithmetic
  shift)

The scale is recomputed from ``chan'`` and the stored ``noise``, and ``chan``
and ``scale`` are written.

5.3 Scale
---------

With ``hh`` computed from the new ``chan`` as in section 4.2 (without the
floor) and ``V = max(value(noise), 1)``, the scale is the F16 nearest to the
exact quotient ``S = hh * 2^34 / V`` in units of 2^-30, with ties upward and
saturation at m = 2047, e = 31. Equivalently
``scale = to_f16(floor(hh * 2^35 / V), 1)``.

The tracker's update and the pilot average of one entry commute: each changes
only its own field and recomputes the scale from both, so the entry after both
does not depend on their order.

5.4 APB map write
-----------------

An APB map write replaces the whole entry with ``MAP_DATA1:MAP_DATA0``. When
the entry has been written into the SRAM, the bank reports it on ``upd_done``,
and only then does the APB transfer complete.

6. Bank
=======

6.1 Organization
----------------

Each bank holds 4,096 entries in sixteen ``fakeram_256x64`` single-port SRAMs
behind the wrapper ``sdm_sram``. Entry address bits 3:0 select the SRAM and
bits 11:4 its row, so neighbouring subcarriers of one bank lie in different
SRAMs. Each SRAM's clock is gated by its own access, so an idle SRAM draws only
leakage.

6.2 Access rule
---------------

In each cycle the bank performs at most one read and at most one write, on
different SRAMs. A lookup has absolute priority for the read, so its latency is
fixed. A read-modify-write may read only in a cycle without a lookup. A write
may proceed only in a cycle whose read, if any, is on another SRAM.

6.3 Lookup
----------

A lookup arrives in the bank's input register, addresses its SRAM in the next
cycle, and its entry is registered in the ``lkr_`` output register one cycle
later, with the requester's tag. A lookup is never refused once the bank is
ready. It sees the entry as stored in the SRAM, so it returns the entry from
before or after an update in flight, never a mix of the two.

6.4 Read-modify-write pipeline
------------------------------

Write-backs and map updates arrive through input FIFOs of four entries each,
with one credit per slot returned on ``wbs_credit`` and ``upd_credit``. Each
cycle the issue stage picks one head, the update FIFO ahead of the write-back
FIFO, subject to the following rules.

* No read slot is free when a lookup is in the input register.
* A head whose address is in any later stage of the pipeline or in the write
  buffer waits, and the other FIFO's head may go. This address interlock
  replaces forwarding, so every read-modify-write reads the result of the
  previous one on its address.
* A head also waits while three operations of its SRAM are between issue and
  write. A full write buffer of four entries then always holds an entry of an
  SRAM that the cycle's one read leaves free, so it drains whenever an entry
  arrives and never overflows.
* An APB write reads nothing, so it leaves the issue stage even in a cycle
  with a lookup.

The pipeline then reads the SRAM, registers the entry, computes the new entry
(sections 5.1 to 5.4) in a fixed number of stages, and places it in a write
buffer of four entries. The oldest write-buffer entry whose SRAM is not being
read is written each cycle. Updates of one address therefore apply in the order
in which they were issued, and two updates of one FIFO are issued in arrival
order. The order between a write-back and a map update of one address is not
defined (section 5.3 shows that a tracker update and a pilot average commute).

6.5 Starvation
--------------

A write can wait only while every cycle's lookup reads the SRAM of every entry
in the write buffer. Lookups of legal cells cannot hold an SRAM for long,
because their write-backs to that SRAM also wait, so the lanes run out of
write-back credits and stop. Cells with an illegal bit count take a lookup and
send no write-back (section 4.8), so a stream of them whose subcarriers all
map to one SRAM holds that SRAM's writes, and the ``pready`` of an APB map
write behind them, for as long as the stream lasts. The write follows in the
first cycle without a read of its SRAM. This is the fairness assumption of the
protocol model (doc/protocol_model.rst).

6.6 Initialization
------------------

After the partition leaves reset, the bank writes the default entry to every
address, one SRAM write per cycle, in 4,096 cycles (3.9 us). The SRAM activity
during the sweep is therefore one access per cycle, below the 1.27 accesses per
cycle of full-rate traffic, and needs no IR-drop margin of its own. When the
sweep ends the bank raises ``sts_ready``. Before that the spine sends no
lookup, write-back or update.

7. Pilot smoother
=================

Pilots enter a FIFO of 16 entries. A pilot that arrives when the FIFO is full
is dropped and sets the sticky bit ``PILOT_OVERFLOW``. Pilots that arrive while
the core is in reset or initializing are ignored.

The smoother keeps the previous pilot ``a`` of the current symbol. For each
pilot ``b`` taken from the FIFO, with ``d = index_b - index_a``:

1. If ``a`` is valid and 0 < d <= ``PILOT_SPACING``, it emits estimates for
   subcarriers ``index_a + j``, j = 0 to d-1.
2. If ``a`` is valid otherwise (an exclusion band or a gap wider than the pilot
   spacing), it emits only ``a``'s own estimate (j = 0), and does not
   interpolate across the gap.
3. If ``b`` is the last pilot of its symbol, it emits ``b``'s own estimate and
   clears ``a``; otherwise ``b`` becomes ``a``.

Each component of the estimate at offset ``j`` is

* ``step = (h_b - h_a) * RECIP(d)`` with ``RECIP(d) = floor(2^16 / d)``
* ``h(j) = 16 * h_a + ((j * step + 2^11) >> 12)`` (arithmetic shift), in Q1.14

The step takes five registered stages (the reciprocal, six partial products
of 13 x 3 bits, their pairs, the sum and the accumulators), so an
interpolation emits its first group seven cycles after its pilot leaves the
FIFO, and one group per cycle after that.

The smoother emits up to four estimates per cycle, each as a pilot update to
bank ``k mod 8`` at address ``k >> 3``. Four consecutive subcarriers belong to
four different banks.

8. Spine
========

8.1 Dispatcher
--------------

The dispatcher deals cells in arrival order to lanes 0 to 7 and back to 0, two
per cycle: the earlier cell of a beat goes to the lane after the last one used.
After ``rst_n`` the first cell goes to lane 0.
``cell_ready`` is high when both target lanes hold a dispatch credit and the
core is ready. Each lane has eight credits, one per slot of its in-order buffer.

Because every beat carries two cells, the earlier cell of a beat always goes to
an even lane and the later one to the odd lane after it. ``cell_valid`` is
taken into a register before any logic, so the dispatcher learns of a transfer
one cycle after it. While ``cell_ready`` is high a beat may therefore be in
flight, and ``cell_ready`` then stays high only if the lane pair after the
current one also holds a credit in each lane. In steady traffic every lane
holds spare credits, so this rule does not lower the input rate.

8.2 Crossbar
------------

The crossbar carries lookups from lanes (and from the APB requester) to banks,
returns from banks to lanes, and write-backs from lanes to banks. Every signal
that crosses a partition boundary is registered on both sides, and the spine's
station for each partition sits across that partition's pins. A lookup without
contention takes exactly 8 cycles from the lane's request register to the
lane's entry register, in the following stations.

====  =============================  =====================================
Edge  Register                       Path into it
====  =============================  =====================================
0     lane request register (lkq)    launch
1     spine station at the lane      boundary hop
2     spine station at the bank      arbitration, up to 450 um of spine
3     bank input register (lks)      boundary hop
4     SRAM address latch             decode, up to 300 um in the partition
5     bank read-data register (lkr)  SRAM output, 16:1 mux
6     spine station at the bank      boundary hop
7     spine station at the lane      return routing, up to 450 um
8     lane entry register (lke)      boundary hop
====  =============================  =====================================

Each bank accepts one lookup per cycle. The bank's arbiter serves the nine
requesters (eight lanes and the APB requester) in round-robin order, and a
loser waits at its station. A lane station forwards its requests in order, so
entries return to each lane in issue order. Write-backs use credits on every
hop and are arbitrated round-robin at each bank's station.

Each lane station queues four lookups and four write-backs. A grant is
registered in the lane station and removes the request from its queue one
cycle later, and the station withholds that request in the cycle between, so
it forwards at most one lookup and one write-back every two cycles. A lane
receives at most one cell every four cycles, so this does not limit the
throughput, and the round trip of a lookup without contention stays 8 cycles.
The APB requester has no station. Its entry is registered at edge 7, like a
lane's, and goes to the APB slave from there.

8.3 Map updates
---------------

The smoother's estimates and the APB map writes travel on a shared update bus
along the spine, four updates wide. Each bank's station takes the updates for
its bank. The smoother emits only to banks that hold an update credit.

A group of estimates is accepted whole, in a cycle in which every bank that it
targets holds an update credit and no APB map write targets one of those banks.
An APB map write goes in any cycle in which its bank holds a credit, ahead of
the estimates. A pilot update carries zeros in ``upd_data[63:32]``. Only one
APB map write is in flight at a time, so its completion is the OR of the eight
banks' ``upd_done``.

8.4 Packer and output
---------------------

The packer takes finished cells from the lanes in dealing order, so cell order
is restored without tags, and pairs them into beats. The output stage is a
two-entry skid buffer near the east pins. ``llr_ready`` drives only its hold
and select logic, and its ready towards the packer is registered, so each beat
transfers exactly once at full rate.

Each lane station holds four finished cells in slots written in turn, one slot
per ``res_`` credit. The packer keeps its own count of the cells written into
each lane's slots, one cycle late, and takes lanes 2p and 2p+1 together, so its
pops need no signal back from the stations.

8.5 Settings and status
-----------------------

``ALPHA``, ``BETA``, ``NOISE_FLOOR`` and ``H2_FLOOR`` reach each partition
through a register of its own in the spine, so that no setting travels across
the die to a partition pin in one cycle. A setting written over APB therefore
reaches the partitions one cycle after the APB slave's register. The
partitions' ``sts_illegal`` pulses are registered at their stations and set
``ILLEGAL``, and the smoother's dropped pilots set ``PILOT_OVERFLOW``.

9. APB slave
============

The APB slave (APB3, with ``pready`` and ``pslverr``) runs on ``pclk``. Its
own registers answer in the access phase. A core register or map access is
carried to the core domain by a four-phase request and acknowledge handshake
through two-stage synchronizers, with the request's address and data held
stable until the acknowledge returns low. The core also returns a busy level,
high from the start of a command until its acknowledge has fallen, and the APB
side starts a core access only when both are low. A command that a reset of
the APB side cut off therefore runs to its end before the next one starts. The register map is given in
doc/interface.rst.

10. Test
========

Full scan uses ``SDFH`` flip-flops swapped in after synthesis and stitched by
location. Each partition has two chains, and chain k of the top (0 to 15)
enters ``u_part(k/2)`` straight from ``scan_in[k]``. The spine's core
registers of chain k follow the partition's chain and end near the
``scan_out[k]`` pin. The ``pclk`` registers form chain 16. Chains never mix
clocks and never end on a synchronizer's first stage. Each chain of the top
leaves through an AND gate with ``scan_en`` next to its ``scan_out`` pin, so
the scan outputs stay low in ``func``.

11. Sizing
==========

``LLR_UNITS`` sets the number of likelihood units in each lane. It is 3 or 4,
set to the value whose partition comes nearest 24,000 synthesized cells, unless
the sustained workload then misses 1.9 cells per cycle.

12. Physical design
===================

12.1 Partition
--------------

The partition is 153.0 um wide and 252.0 um tall, with a core margin of
1.08 um. The outline was fixed from the first placement of the full RTL,
which held 19,780 um2 of cells, taps and macros. At the target utilization of
53% this needs 37,320 um2 of core, and the core of 150.84 x 249.84 um gives
37,690 um2. The height is twice the width less 54 um, so that four partitions
in a row and two rows around the spine make a square die (section 12.2).

The sixteen SRAMs (16.72 x 42.0 um) stand in four columns of four on the core
floor. The columns form two face-to-face pairs, and each pair shares a 10 um
channel that holds the SRAM pins and their hold buffers. The west column of a
pair is mirrored (MY) so that its pins face the channel. The outer columns sit
flush with the core's edges, so no row shorter than a tap spacing is left
behind an SRAM. The stacks are 168 um tall, and the 81.7 um above them hold
the lane, the bank control and the port registers along the pin edge. Halos
of 1.08 um surround every SRAM, and taps stand every 25 um in every row
segment.

The 485 signal pins lie on the north edge on M5, 0.144 um apart (three M5
tracks), grouped by interface from west to east in the order ``dsp_``,
``lkq_``, ``lks_``, ``lkr_``, ``lke_``, ``wbq_``, ``wbs_``, ``upd_``,
``res_``, ``cfg_`` and ``sts_``, then clock, reset and test, with 1.44 um
between groups. They end 2 um from the north-east corner and span about
84 um. M5's tracks (offset 12 nm, pitch 48 nm) map onto themselves when the
153.0 um outline is mirrored, which the top's MY and R180 copies need.

Signals route on M1 to M6. The supply runs on M1 and M2 rails, M5 straps
(0.12 um, 5.4 um pitch) and M6 straps (0.288 um, 5.4 um pitch), which also
cross the SRAMs and join their M4 pins. The M6 straps are the partition's
supply pins.

12.2 Top
--------

The die is square. Four partitions and three 12 um channels are 648 um wide,
and a 5 um edge on each side and rounding to the 0.54 um row pitch give a side
of 658.26 um. The two rows of partitions are 504 um tall, so the spine between
them is 144.26 um tall. The bottom row holds ``u_part0`` to ``u_part3`` from
west to east and the top row ``u_part4`` to ``u_part7``, in the orientations
of the following table, so that every pin edge faces the spine and the pins
lean toward the die's vertical centre line.

==========================  ===========  ========================
Instances                   Orientation  Pin edge
==========================  ===========  ========================
``u_part0``, ``u_part1``    N            north, toward the east
``u_part2``, ``u_part3``    FN (MY)      north, toward the west
``u_part4``, ``u_part5``    FS (MX)      south, toward the east
``u_part6``, ``u_part7``    S (R180)     south, toward the west
==========================  ===========  ========================

The cell and pilot inputs enter on the west edge and the likelihood outputs
leave on the east edge. APB, clocks, resets and scan enter on the south edge
and reach the spine through the channel between ``u_part1`` and ``u_part2``.
The top routes signals on M2 to M7, and only M7 crosses a partition.

12.3 Power and IR drop
----------------------

The top is fed from a bump array of 50 um pitch for each rail. VDD bumps
stand at (25 + 50i, 25 + 50j) um and VSS bumps are offset by 25 um in x and in
y. Each bump is a 16 um pad, and its feed points are the M9 straps of its
rail under the pad. The top's mesh is one strap pair per 10 um on M8 and M9
(1.6 um wide), joined to the rails by 0.544 um M7 straps under the M9 straps
and to each partition's M6 straps by stacked vias. Inside a partition the
feed points are its M6 straps where the top's via stacks land.

The static drop is budgeted as 0.5% of the supply inside a partition and 2.5%
on the top grid, at the TT corner on the workload's activity, so that no rail
loses more than 3%.

12.4 Clock and port budgets
---------------------------

The top's clock enters at the ``clk`` port on the south edge, at the foot of
the feed channel. A buffer at the port and a trunk of BUFx16f about 80 um
apart carry it up the channel to the spine's centre. Three branches leave the
trunk's end.

* The register branch is built by the tree builder over the spine's
  registers, with every clock gate a plain sink. Each gate then moves up
  that tree, at most 80 um from itself, to the buffer whose arrival plus the
  gate's own delay comes nearest the register mean, until no gate moves.
  The gates are ICGx8DC in LVT, and the ECO stage swaps a gate whose enable
  fails setup to the SLVT flavour.
* The partition branch is an H-tree of BUFx16f. The eight ``clk`` pins
  stand on the two spine edges, two near the die's centre line and two
  173 um out on either side. A run to a point on each edge, one from there
  to the middle of each pair of pins and one to a buffer 6 um from each pin
  give every copy the same path and the same loads.
* The output stage, whose registers and clock gates take ``llr_ready``
  straight from its port, has a run of its own to the east edge.

Stages of BUFx12 at the root of the earlier branch then bring the
partitions' port registers, and the output stage's registers, to the mean
of the top's registers at SS.

A partition's insertion delay is the mean clock arrival of its port
registers, the 460 registers on a path from or to one of its pins, taken
without derates (the mean of the early and late arrivals under the SDC's
symmetric derates) and with the 30 ps edge on ``clk`` that the partition's
SDC budgets. The views stage writes it beside each corner's view, with the
registers' spread around it. The view's own clock tree arc gives the latest
register instead. The following table gives the figures of the partition of
run mapbank_route_5 (views of run views_port_1).

======  ===============  ==================
Corner  Insertion (ps)   Spread (ps)
======  ===============  ==================
SS      313.6            -25.5 to +19.1
TT      243.4            -21.4 to +15.6
FF      203.6            -19.5 to +13.9
======  ===============  ==================

Inside the partition the SRAM clock pins hang on the register tree behind
their clock gates, which are ICGx8DC so that the SRAM's 25 fF ``clk`` pin
gets a clean edge, and each clock gate moves up the tree as at the top,
within 50 um of itself. The SRAM branch may go 250 um, as it is two levels
deeper than a gate's, and its root buffer is sized so that the SRAMs' mean
meets the register mean.

Every pin of both trees, inputs and outputs, is held to a transition of
60 ps (``set_max_transition -clock_path`` in both SDCs). The figure is set
at SS, where edges are slowest. The sign-off command holds the register
clock pins to 60 ps at TT, and a stage's edge at SS is about 1.3 times its
TT edge (the partition's insertion is 313.6 ps at SS and 243.4 ps at TT), so
a tree built to 60 ps at SS keeps its clock pins near 45 ps at TT. The
design as a whole keeps the cells' 320 ps on every pin, loads included
(``set_max_transition`` on the design), so that repair sees the far end of
a long wire, and signal nets get a repeater at least every 200 um from
placement on.

The sign-off command holds each level's port registers within 5% of the
period (47 ps) of their mean. The same window is applied across the
boundary, to each copy's port registers together with the top's stations
that face them. It is shared as follows at SS: the partition's port
registers spread over -25.5 to +19.1 ps around their insertion, the eight
copies' ``clk`` pins are balanced to within a few ps of each other by the
H-tree, and the top's stations, whose gates are moved to the register mean,
take the rest. On the clock tree of run top_tree_6, with estimated top
parasitics, each copy's port registers met its stations' mean to within
1.4 to 13.1 ps at SS, but the stations spread from 56.1 ps before the
common mean to 51.4 ps after it, so four of the eight copies were still
outside the window (run checks_11).

Each output's clk-to-output arc in a timing view is built from the latest
arrival at the pin, and a single view would give the top that arrival for
its min delays too. Each corner's view therefore has an early copy,
``sdm_mapbank_<corner>_early.lib``, whose clk-to-output arcs are moved
earlier by the pin's latest less its earliest arrival, taken in the
partition's session under the model's conditions (no derates, no port
loads). The top's stages read the early copy for min delays only. On the
partition of run mapbank_route_5 the arcs move by 15.0 to 36.6 ps at SS and
8.4 to 21.0 ps at FF (run views_early_2). The sign-off command times the top
by the views as given, so its hold slack at the top leaves this out; the
flat timing check covers it.

The model is timed without the SDC's derates, so each input's setup and hold
check would leave out the derated clock and data paths inside the
partition. The views stage times every input twice from the ideal clock
edge, with and without the derates, and raises the input's checks by the
difference. On the partition of run mapbank_route_5 the hold checks rise by
18.1 to 28.4 ps at SS and 11.3 to 16.3 ps at FF, and the setup checks by
13.2 to 27.8 ps at SS and 7.9 to 15.9 ps at FF (run views_derate_1).

The views are written from the partition's SDC without its port driver and
without its 5 fF output load. A load that has been read stays in the
parasitics that the timing engine reduces for each driver, so the view would
carry it under the top's own load; on ``lkr_entry[62]`` at SS that made the
arc 26 ps later (run views_early_2).

A partition spends at most 40% of the period (377 ps) between a pin and its
port register, so the top has 60% (566 ps) from its station to the pin and
back, counted from the mean clock arrival at the partition's boundary
registers. Each top station faces its partition's pins across the spine
edge, so the budgets hold in every placement.

The lookup round trip to the farthest bank without contention is 8 cycles,
through the registers of the following table.

====  ==================================  =========================================
Edge  Register                            Path into it
====  ==================================  =========================================
0     lane request register               launch
1     top station at the lane's pins      boundary hop
2     top station at the bank's pins      arbitration, up to the spine's length
3     bank input register                 boundary hop
4     SRAM address latch                  decode and the partition's height
5     bank read-data register             SRAM read and 16:1 read multiplexer
6     top station at the bank's pins      boundary hop
7     top station at the lane's pins      return routing along the spine
8     lane entry register                 boundary hop
====  ==================================  =========================================

13. RTL freeze
==============

The RTL is frozen at commit 34ffc39, the last change that placed timing
called for (the smoother's products got a stage of their own). A later change
to ``rtl/`` needs a reason from a report, a review finding or a failing test,
which its commit message names.
