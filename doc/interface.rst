dme_pim interface specification
===============================

``dme_pim`` has three valid/ready streams in the core clock ``clk`` (samples
in, estimates in, cleaned bins out), a four-phase register port in its own
clock ``cfg_clk``, and scan ports. This document gives what a testbench sees at
those ports and registers. The function behind them, the number formats and
the reset lengths are in the specification (sections Units, Number formats and
Resets), and the figures below are not repeated there.

Every data input goes straight into a flop and every output comes straight
from a flop. The one exception is ``bin_ready``, which acts in its own cycle.


Ports
-----

===============  ===  =====  =========  ==================================================
name             dir  width  clock      meaning
===============  ===  =====  =========  ==================================================
``clk``          in   1      n/a        core clock, 108 MHz (9.259 ns)
``rst_n``        in   1      async      core reset, active low, asynchronous assertion
``smp_valid``    in   1      clk        a sample is offered
``smp_ready``    out  1      clk        the sample port can accept, registered
``smp_data``     in   32     clk        sample, [15:0] I, [31:16] Q, signed
``smp_stream``   in   4      clk        stream of the sample, checked only
``smp_sos``      in   1      clk        set on sample 0 of stream 0 of every symbol
``est_valid``    in   1      clk        an estimate word is offered
``est_ready``    out  1      clk        the estimate port can accept, registered
``est_data``     in   32     clk        estimate H, [15:0] I, [31:16] Q, signed
``est_stream``   in   4      clk        stream of the word
``est_bin``      in   6      clk        bin of the word
``est_last``     in   1      clk        last word of a set, arms the bank swap
``bin_valid``    out  1      clk        a cleaned bin is offered, registered
``bin_ready``    in   1      clk        the demodulator takes the bin, acts in its own cycle
``bin_data``     out  24     clk        cleaned bin, [11:0] I, [23:12] Q, signed
``bin_rel``      out  8      clk        reliability, unsigned (see Reliability byte)
``bin_stream``   out  4      clk        stream of the bin
``bin_index``    out  6      clk        bin index k
``cfg_clk``      in   1      n/a        register port clock, 25 MHz (40 ns), asynchronous
                                        to ``clk``
``cfg_rst_n``    in   1      async      register port reset, active low, asynchronous
                                        assertion
``cfg_req``      in   1      cfg_clk    four-phase request
``cfg_we``       in   1      cfg_clk    1 write, 0 read
``cfg_addr``     in   10     cfg_clk    word address
``cfg_wdata``    in   32     cfg_clk    write data
``cfg_ack``      out  1      cfg_clk    four-phase acknowledge, registered
``cfg_rdata``    out  32     cfg_clk    read data, registered, valid while ``cfg_ack`` is 1
``scan_mode``    in   1      static     1 in shift mode
``scan_en``      in   1      static     1 while the chains shift
``scan_in``      in   8      clk        chain inputs
``scan_out``     out  8      clk        chain outputs, 0 while ``scan_mode`` is 0
===============  ===  =====  =========  ==================================================

No port accepts a transfer while the logic behind it is in reset:
``smp_ready``, ``est_ready`` and ``bin_valid`` are low from the assertion of
``rst_n`` until its synchronizer has released it, and ``cfg_ack`` is low during
``cfg_rst_n`` and never rises for an access that a core in reset would have to
carry out.


Stream ports
------------

All three streams transfer a word at a rising edge of ``clk`` where valid and
ready are both 1. A transfer is exactly that edge. The block puts no rule on
the cycles before it, so a source may change or withdraw an offer that has not
been taken. Our testbench still holds an offer until it is taken, as the
channelizer and channel estimator do.

Sample port
~~~~~~~~~~~

``smp_ready`` is a flop. Behind it a two-entry skid buffer takes the word of
every transfer, and ``smp_ready`` is low in a cycle only when both entries
will be full after the edge that starts it. The pipeline drains one sample
every two cycles at most, because the delay line needs a read and a write for
each. A source that offers every cycle therefore sees a few transfers in a row
while the skid buffer fills and then one transfer every two cycles.

After a core reset, samples are taken and discarded, one a cycle, until a
sample with ``smp_sos`` set arrives. That sample starts the framing as sample 0
of stream 0 of symbol 0, and every later sample is placed by count: 16 samples
a round in stream order, 75 rounds a symbol. ``smp_stream`` and ``smp_sos`` are
checked against the count and set FRAME_ERR on a mismatch, but never move the
count. A starting sample with ``smp_stream`` other than 0 also sets FRAME_ERR.

The time-buffer stall holds the sample whose arrival would write a delayed
sample into a time buffer that the lanes still hold. That sample and at most
one more are taken into the skid buffer, and ``smp_ready`` then stays low until
the lanes release the buffer. With ``NUM_LANES`` 4 to 6, at real-time pacing
(one sample every 10.8 cycles on average) the stall does not occur while
``bin_ready`` stays high.

Estimate port
~~~~~~~~~~~~~

``est_ready`` is a flop. The bank write that follows a transfer is never
refused, so the port needs no skid buffer and takes a word every cycle while
``est_ready`` is 1. Each accepted word is written in the next cycle at
(``est_stream``, ``est_bin``) of the bank that the lanes are not reading. Words
may come in any order, and a word for an address already written in the set
overwrites it.

A set ends with the word that carries ``est_last``. ``est_ready`` falls at the
edge that takes that word and stays low until the lanes swap banks at their
next lane symbol start. It rises two cycles after that start. The set is armed
when its last word has been written, one cycle after the transfer, and the
first lane symbol to start after that uses the new set for all 16 streams.
From the ports that symbol is found as follows: with b the number of bins
transferred on the bin port when ``est_ready`` rises again, the new set applies
from symbol ceil(b / 1,024), counting symbols from 0 after the core reset. This
holds because a lane symbol starts only when the previous one has handed all
its bins to the output stage, and at most 261 of them (256 in the queue, four
read ahead and one in the output register) can still be waiting then.

Bin port
~~~~~~~~

``bin_valid`` and the bin fields come from the output register. At an edge
where ``bin_valid`` and ``bin_ready`` are both 1 the bin is transferred and the
register loads the next bin from the output queue in the same edge, or
``bin_valid`` falls when the queue has none. While ``bin_ready`` is 0 the
register holds its word. ``bin_valid`` never falls without a transfer except at
a core reset, and the bin fields never change while ``bin_valid`` is 1 and
``bin_ready`` is 0.

Bins leave in the order that the lanes write them. For lane symbol v, round r
(streams r x ``NUM_LANES`` to r x ``NUM_LANES`` + ``NUM_LANES`` - 1, those below
16) sends, for k = 0 to 63, bin k of each of its streams in stream order. With
4 lanes the first words of a symbol are (0, 0), (1, 0), (2, 0), (3, 0), (0, 1)
and so on as (stream, index), and stream 15's bin 63 is the last. Every symbol
sends 1,024 bins, null bins included.

Reliability byte
~~~~~~~~~~~~~~~~

``bin_rel`` depends on the revision, which ID[15:8] reads (section
Registers). The value r is defined in the specification (section bin_lane).

========  ========  ===================  ====================================
revision  null bin  data bin             a 0 on ``bin_rel`` means
========  ========  ===================  ====================================
1         0         r, 0 to 255          a null bin, or a data bin with r = 0
2         0         max(1, r), 1 to 255  a null bin
========  ========  ===================  ====================================

The two revisions differ only where r is 0 on a data bin. ``bin_data`` and
every other port are the same in both.


Register port
-------------

The register port is a four-phase request and acknowledge in ``cfg_clk``. The
master must follow this order:

1. Drive ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raise ``cfg_req``. All
   four must be stable at the first ``cfg_clk`` edge that samples ``cfg_req``
   high (edge E0). The block captures the first three at E0 and holds them, so
   they may change after E0.
2. Hold ``cfg_req`` high until ``cfg_ack`` is 1.
3. Drop ``cfg_req`` and hold it low until ``cfg_ack`` is 0.

Inside the block, cycle by cycle:

=====================  ==============================================================
clock                  step
=====================  ==============================================================
cfg_clk, E0            the request flop is set and ``cfg_we``, ``cfg_addr`` and
                       ``cfg_wdata`` are captured (held, no reset)
clk, two edges         the request crosses through ``pim_sync2``
clk, next edge         the access is carried out: a write updates the register, a read
                       loads a held core-side read register (no reset), and the
                       core-side acknowledge rises
cfg_clk, two edges     the acknowledge crosses back through ``pim_sync2``
cfg_clk, next edge     ``cfg_ack`` rises, and after a read ``cfg_rdata`` is loaded in
                       the same edge
=====================  ==============================================================

The release runs the same way: ``cfg_req`` falls, the fall crosses, the
core-side acknowledge falls, that crosses back and ``cfg_ack`` falls. The core
side's part of a phase (two synchronizer edges and the access edge, with one
more clk cycle of phase) ends within 37 ns, so ``cfg_ack`` changes three or four
``cfg_clk`` cycles after the edge that samples the change of ``cfg_req``. A
full transfer takes six to eight ``cfg_clk`` cycles plus the master's own
response. After a write ``cfg_rdata`` keeps the data of the last read.

A write is carried out in the core clock at some cycle between ``cfg_req``
rising and ``cfg_ack`` rising, and the testbench can only bound that cycle
from the ports. Where an outcome below depends on that cycle, the order is
free within this window.

``cfg_clk`` may stop while ``cfg_req`` and ``cfg_ack`` are both low.


Registers
---------

``cfg_addr`` is a word address. Unused bits read 0. Addresses not listed read
0 and ignore writes, and every access is acknowledged.

===============  ===========  ======  ===========  ============================================
address          name         access  reset        fields
===============  ===========  ======  ===========  ============================================
0x000            ID           RO      0x504D_0104  [31:16] 0x504D, [15:8] revision (1 or 2),
                                                   [7:0] ``NUM_LANES`` (reset value shown for
                                                   revision 1 and 4 lanes)
0x001            CTRL         RW      0x0000_0001  [0] DET_EN
0x002            STATUS       RW1C    0x0000_0000  [0] FRAME_ERR, [1] PAIR_OVF
0x003            THRESH       RW      0x0000_4000  [18:0] detector threshold on C
0x004            BLANK        RW      0x0000_0004  [3:0] BLANK_W, half samples
0x005            CLIP         RW      0x0000_7FFF  [14:0] CLIP
0x006            SHIFTS       RW      0x0000_0C0F  [4:0] PROJ_SHIFT, [12:8] REL_SHIFT
0x008            NORM_X       RW      0x0000_1000  [15:0] unsigned, pair gain for X pairs
0x009            NORM_Y       RW      0x0000_1000  [15:0] unsigned, pair gain for Y pairs
0x00A            NORM_1       RW      0x0000_2000  [15:0] unsigned, gain for single pulses
0x00C            SYMBOLS      RO      0x0000_0000  [15:0] lane symbols completed, wraps
0x040 to 0x060   GAIN[0..32]  RW      0x0000_0000  [15:0] G[k] for k = address - 0x040,
                                                   signed
===============  ===========  ======  ===========  ============================================

The layouts ``dme_pim`` and ``dme_pim_eco`` are revision 1 and read
0x504D_0104. The metal-fixed layouts of release 1.2 ``dme_pim_mfix`` and
``dme_pim_eco_mfix`` are revision 2 and read 0x504D_0204.

STATUS bits are sticky. FRAME_ERR is set by a framing mismatch on the sample
port and PAIR_OVF by a pair dropped from a full list. Writing 1 to a bit
clears it, writing 0 leaves it. SYMBOLS counts when the lanes finish a lane
symbol, which can be before the last bins of that symbol have left the bin
port.

When each setting takes effect:

========================================  ========================================================
register                                  used from
========================================  ========================================================
THRESH, BLANK                             the pairs picked on the samples that leave the skid
                                          buffer after the write is carried out
CLIP                                      the delayed samples that those samples release (sample
                                          n - 32 on the arrival of n)
CTRL.DET_EN                               the next symbol start after the write is carried out,
                                          judged when sample 0 of stream 0 leaves the skid buffer
GAIN, NORM_X, NORM_Y, NORM_1, SHIFTS      the next lane symbol start after the write is carried
                                          out (the lane symbol in progress keeps its working copy)
========================================  ========================================================

The GAIN table has no atomic update. A lane symbol that starts while the 33
writes of a new table are under way uses the entries written so far and the
old values of the rest.


Where requests meet
-------------------

=====================================================  ===========================================================
case                                                   outcome
=====================================================  ===========================================================
write to GAIN, NORM_* or SHIFTS while lanes read it    the lanes keep the working copy latched at their lane
                                                       symbol start, and the new value is used from the next lane
                                                       symbol start. For a lane symbol that starts inside the
                                                       register transfer window the order is free.
``est_last`` during a round                            the round and the rest of the lane symbol keep the old set,
                                                       and the new set applies from the next lane symbol start.
second estimate set back to back                       ``est_ready`` falls at the edge that takes ``est_last`` and
                                                       stays low until the swap, so the second set waits and then
                                                       fills the bank just released. The armed set is never
                                                       overwritten.
``est_last`` taken next to a lane symbol start         the set is armed one cycle after its transfer, so it
                                                       applies from that start or the next one. The rise of
                                                       ``est_ready`` tells which (see Estimate port).
request held across ``rst_n``                          no acknowledge is built from a core in reset. An access not
                                                       yet carried out is carried out once the core leaves reset,
                                                       on the reset register values, and then acknowledged. An
                                                       access carried out before the reset may still be
                                                       acknowledged during it, and a given acknowledge stays until
                                                       ``cfg_req`` falls. If ``cfg_req`` is still high when the
                                                       core leaves reset, that access is carried out again. A held
                                                       write therefore always leaves its value in the register,
                                                       and a held read returns the value from before the reset or
                                                       the reset value.
request held across ``cfg_rst_n``                      ``cfg_ack`` falls at once and the transfer is never
                                                       acknowledged. A write that has already crossed to the core
                                                       may or may not be carried out (order free). If ``cfg_req``
                                                       is still high once ``cfg_rst_n`` has released, the request
                                                       is captured again as a new transfer, carried out and
                                                       acknowledged, so a write may be carried out twice with the
                                                       outcome of one.
both resets together                                   a held request is carried out once both domains have left
                                                       reset, and acknowledged.
STATUS event and a write of 1 to its bit, one cycle    the set wins and the bit stays 1.
STATUS event and a read in one cycle                   the read returns the bit as it was before the event. The
                                                       bit is set, and the next read returns 1.
THRESH, BLANK or CLIP changed mid-symbol               takes effect as the settings table gives. A sample taken
                                                       up to 16 cycles before ``cfg_req`` rises (the skid buffer
                                                       and detector pipeline), or inside the register transfer
                                                       window, or held in the skid buffer by the time-buffer
                                                       stall, may see either value.
DET_EN changed mid-symbol                              takes effect at the next symbol start, so the current
                                                       symbol is detected, or not, to its end. A symbol start
                                                       taken up to 16 cycles before ``cfg_req`` rises, or inside
                                                       the window, or held by the stall, may see either value.
samples offered faster than real time                  accepted at most one every two cycles once the skid buffer
                                                       is full, and held back by the time-buffer stall. None is
                                                       lost.
``bin_ready`` low for a long time                      the 256-word queue fills, the lanes hold, and the time-
                                                       buffer stall then holds ``smp_ready`` low. When
                                                       ``bin_ready`` returns, every bin is sent once and in order.
=====================================================  ===========================================================


Resets at the ports
-------------------

Each reset's minimum length is in the specification (section Resets). A
testbench sees:

* ``rst_n`` low: ``smp_ready``, ``est_ready`` and ``bin_valid`` fall
  asynchronously. ``smp_ready`` and ``est_ready`` rise again at most four
  ``clk`` cycles after ``rst_n`` rises (two edges for the core reset
  synchronizer, one for the ready flop, one for a late synchronizer), and
  ``bin_valid`` only with new bins. A word offered in the first cycle after
  ``rst_n`` rises is taken only once ``smp_ready`` or ``est_ready`` is 1. The
  sample port then waits for ``smp_sos`` again, and all registers hold their
  reset values. The register port follows the rule for a held request above.
* ``cfg_rst_n`` low: ``cfg_ack`` falls asynchronously. A request raised in
  the first ``cfg_clk`` cycle after ``cfg_rst_n`` rises is carried out once the
  register port has left reset. The registers and the stream ports are not
  affected.


Scan ports
----------

In shift mode ``scan_mode`` and ``scan_en`` are 1 and the tester drives
``clk`` and ``cfg_clk`` at 25 MHz in phase. Eight chains run from
``scan_in[i]`` to ``scan_out[i]``, balanced within 10%. The resets come
straight from the pins and every clock gate is open. Inputs and outputs in
shift mode have 16 ns budgets on both clocks. In functional mode every
``scan_out`` pin is held at 0.
