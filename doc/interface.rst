.. ===========================================================================
.. interface.rst : ports, handshakes and registers of Heerlen-SDM
.. ===========================================================================

==================================
Heerlen-SDM interface
==================================

1. Top-level ports
==================

Every port of ``sdm_top`` belongs to one interface, as the following table
shows. Budgets are counted from the mean clock arrival at the port registers.

==============  ========================================  ===  =====  ===================
Interface       Ports                                     Dir  Edge   Budget in ``func``
==============  ========================================  ===  =====  ===================
Cell input      ``cell_valid``, ``cell_data[95:0]``       in   west   424 ps
                ``cell_ready``                            out  west   424 ps
Pilot input     ``pilot_valid``, ``pilot_data[39:0]``     in   west   377 ps
Likelihoods     ``llr_valid``, ``llr_data[143:0]``        out  east   613 ps
                ``llr_ready``                             in   east   613 ps
APB             ``psel``, ``penable``, ``pwrite``,        in   south  2 ns on ``pclk``
                ``paddr[11:0]``, ``pwdata[31:0]``
                ``prdata[31:0]``, ``pready``,             out  south  2 ns on ``pclk``
                ``pslverr``
Clocks, resets  ``clk``, ``rst_n``, ``pclk``,             in   south  resets asynchronous
                ``presetn``
Test            ``scan_en``, ``test_mode``,               in   south  30% of the period
                ``scan_in[16:0]``
                ``scan_out[16:0]``                        out  south  30% of the period
==============  ========================================  ===  =====  ===================

2. Handshakes
=============

2.1 Cell input
--------------

A beat transfers on a rising edge of ``clk`` at which ``cell_valid`` and
``cell_ready`` are both 1. ``cell_ready`` comes from a register and does not
depend on ``cell_valid``. The sender may raise ``cell_valid`` at any time and
may change ``cell_data`` while no beat transfers. ``cell_ready`` is 0 while the
core is in reset and until map initialization has ended.

2.2 Pilot input
---------------

A pilot is offered in every cycle in which ``pilot_valid`` is 1. There is no
ready. A pilot is dropped, and ``PILOT_OVERFLOW`` is set, when the pilot FIFO
(16 entries) is full. Pilots offered while the core is in reset or
initializing are ignored without setting a status bit. Pilots are taken from
two cycles before the first cycle in which ``cell_ready`` is 1 after a reset.

2.3 Likelihood output
---------------------

A beat transfers on a rising edge of ``clk`` at which ``llr_valid`` and
``llr_ready`` are both 1. Once ``llr_valid`` is 1 it stays 1, with
``llr_data`` unchanged, until the beat transfers. ``llr_valid`` falls only by a
transfer or by ``rst_n``. Each beat transfers exactly once. ``llr_ready`` may
change in any cycle and may stay low for any time.

2.4 APB
-------

The slave follows APB3. A transfer starts with ``psel`` = 1 and ``penable`` = 0
(setup) and continues with ``penable`` = 1 (access) until ``pready`` = 1.
``prdata`` and ``pslverr`` are valid in the cycle in which ``pready`` is 1.
``pready`` is 0 while ``presetn`` holds the APB domain in reset.
``paddr[1:0]`` is ignored. An access to an address that the register map does
not list ends with ``pslverr`` and reads 0.

3. Registers
============

``pclk`` registers answer in the first access cycle. So do an unlisted address
and a core access made while ``STATUS.CORE_READY`` is 0, both with
``pslverr``. Core registers and map commands are carried to the core domain,
so their access phase lasts several cycles. A core register access or a map
command while the core is in reset or initializing ends with ``pslverr`` and
has no effect. A write to ``ID`` or ``STATUS`` completes without ``pslverr``
and changes nothing.

The registers are listed in the following table. Bits outside a register's
field read as 0 and are ignored on writes.

======  ====================  ======  ======  ==========  ====================================
Offset  Name                  Access  Domain  Reset       Content
======  ====================  ======  ======  ==========  ====================================
0x000   ``ID``                RO      pclk    0x53444D01  block identifier
0x004   ``STATUS``            RO      pclk    0           bit 0 ``CORE_READY``: core out of
                                                          reset and map initialized
0x008   ``STICKY``            RW1C    core    0           bit 0 ``ILLEGAL``, bit 1
                                                          ``PILOT_OVERFLOW``
0x010   ``ALPHA``             RW      core    4           tracker shift, bits 3:0; values
                                                          above 8 are stored as 8
0x014   ``BETA``              RW      core    2           pilot averaging shift, bits 3:0
0x018   ``NOISE_FLOOR``       RW      core    0x0400      noise floor, F16, bits 15:0
0x01C   ``H2_FLOOR``          RW      core    64          floor of \|h\|^2, bits 15:0,
                                                          unit 2^-16
0x020   ``PILOT_SPACING``     RW      core    128         widest pilot gap that is
                                                          interpolated, bits 7:0
0x040   ``MAP_INDEX``         RW      pclk    0           subcarrier index, bits 14:0
0x044   ``MAP_DATA0``         RW      pclk    0           entry bits 31:0
0x048   ``MAP_DATA1``         RW      pclk    0           entry bits 63:32
0x04C   ``MAP_CMD``           WO      core    --          command, bits 31:0; 1: read the
                                                          entry at ``MAP_INDEX`` into
                                                          ``MAP_DATA0`` and ``MAP_DATA1``;
                                                          2: write them to the entry; 0: no
                                                          effect; any other 32-bit value ends
                                                          with ``pslverr``; reads 0
======  ====================  ======  ======  ==========  ====================================

A ``MAP_CMD`` write completes (``pready``) only when the command has finished:
a read once the entry is in ``MAP_DATA0`` and ``MAP_DATA1``, a write once the
entry has been written into its SRAM. A read of ``MAP_CMD`` is answered by
the APB side with 0 and is not a command.

4. Outcomes where requests meet
===============================

The following table gives the outcome wherever two requests can meet on one
address or resource.

=====================================================================  ===========================================
Requests                                                               Outcome
=====================================================================  ===========================================
Lookup and read-modify-write on one entry                              The lookup returns the entry from before
                                                                       or after the update, never a mix. Which one
                                                                       is free.
Two updates of one entry from one source                               Applied in arrival order.
A pilot estimate and an APB map write of one entry                     Applied one after the other, in a free
                                                                       order.
A write-back and a map update of one entry                             Applied one after the other, in a free
                                                                       order. A tracker update and a pilot average
                                                                       commute.
APB map write, then APB map read of one entry                          The read returns the written entry unless a
                                                                       later update changed it, because the write
                                                                       completes only once it is in the SRAM.
APB map command and traffic                                            The command's lookup competes as a ninth
                                                                       requester; its update shares the update bus
                                                                       and the read-modify-write pipeline.
APB map command during initialization or reset                         Ends with ``pslverr``, no effect.
Two lanes looking up one bank in one cycle                             Round-robin; the loser waits one cycle or
                                                                       more at its station.
A read and a write on one SRAM in one cycle                            The read goes first; the write waits in the
                                                                       write buffer.
``rst_n`` during an APB core access                                    The access ends within 6 ``pclk`` cycles,
                                                                       with ``pslverr`` unless the core's
                                                                       acknowledge was already on its way.
``presetn`` during an APB core access                                  The core completes an access it has seen;
                                                                       the APB side waits for its acknowledge to
                                                                       fall before the next core access.
=====================================================================  ===========================================

A lookup's result is defined only when every update of its entry was issued at
least 64 cycles before the lookup's cell entered, or after its result left.
Traffic that keeps one subcarrier's cells and updates that far apart, which
ordinary symbols do, gives results that do not depend on timing.

5. Partition ports
==================

The partition's ports are grouped by interface. Every input goes into a port
register and every output comes from one. All of them are timed on ``clk``.

======================  ===  =====  ==============================================
Port                    Dir  Width  Content
======================  ===  =====  ==============================================
``clk``                 in   1      core clock
``rst_n``               in   1      synchronous reset from the spine, active low
``scan_en``             in   1      scan enable
``test_mode``           in   1      test mode
``scan_in``             in   2      scan chain inputs
``scan_out``            out  2      scan chain outputs
``dsp_valid``           in   1      dispatched cell
``dsp_cell``            in   48     the cell (section 3.1 of the specification)
``dsp_credit``          out  1      one in-order buffer slot freed
``lkq_valid``           out  1      lookup request from the lane
``lkq_index``           out  15     subcarrier index
``lkq_credit``          in   1      one slot freed in the spine's lane station
``lks_valid``           in   1      lookup to the bank
``lks_addr``            in   12     entry address
``lks_tag``             in   4      requester: lane 0 to 7, or 8 for APB
``lkr_valid``           out  1      entry from the bank, fixed latency
``lkr_entry``           out  64     the entry
``lkr_tag``             out  4      the requester's tag
``lke_valid``           in   1      entry to the lane, in issue order
``lke_entry``           in   64     the entry
``wbq_valid``           out  1      write-back from the lane
``wbq_index``           out  15     subcarrier index
``wbq_error``           out  16     hard-decision error, F16
``wbq_credit``          in   1      one slot freed in the spine's station
``wbs_valid``           in   1      write-back to the bank
``wbs_addr``            in   12     entry address
``wbs_error``           in   16     hard-decision error, F16
``wbs_credit``          out  1      one write-back FIFO slot freed
``upd_valid``           in   1      map update to the bank
``upd_op``              in   1      0: pilot average of ``upd_data[31:0]``; 1: APB
                                    write of ``upd_data``
``upd_addr``            in   12     entry address
``upd_data``            in   64     estimate or entry
``upd_credit``          out  1      one update FIFO slot freed
``upd_done``            out  1      an APB write has been written into its SRAM
``res_valid``           out  1      finished cell
``res_llr``             out  72     twelve likelihoods
``res_credit``          in   1      one packer slot freed
``cfg_alpha``           in   4      tracker shift (0 to 8)
``cfg_beta``            in   4      pilot averaging shift
``cfg_noise_floor``     in   16     noise floor, F16
``cfg_h2_floor``        in   16     floor of \|h\|^2
``sts_illegal``         out  1      one cell with an illegal bit count
``sts_ready``           out  1      map initialized
======================  ===  =====  ==============================================

Each credit port carries one credit per cycle at most. The lane starts with
four ``lkq_`` credits (the spine's lane station has four entries), four
``wbq_`` credits and four ``res_`` credits. The spine starts with four
``wbs_`` and four ``upd_`` credits for each bank, and the dispatcher with eight
``dsp_`` credits for each lane. After reset each sender holds its full count.
