Chertan-DMTE interface
======================

This document gives everything that is seen at the ports and registers of
``dmt_encoder``. You can verify the block from it alone. The arithmetic of
each tone follows ITU-T Recommendation G.993.2 (VDSL2), clause 10.4 (trellis
coder and constellation mapper), and the reference model in
``model/dmt_model_pkg.sv`` implements it.

``L`` stands for the parameter ``LANES`` (4). Lane ``k`` serves lines
``4k`` to ``4k+3`` and owns bits ``[32k+31:32k]`` of each 32-bit framer
field and bit ``k`` of each framer flag.

Clocks and resets
-----------------

========================  =====  ==============================================
Port                      Dir    Description
========================  =====  ==============================================
``clk``                   in     Compute clock, 140 MHz (7.142 ns), or 160 MHz
                                 (6.25 ns) on the 160 MHz grade
``rst_n``                 in     Compute reset, active low, asynchronous assert
``fabric_clk``            in     Control clock, half the rate of ``clk`` (70 or
                                 80 MHz), rising edges on rising edges of
                                 ``clk``
``fabric_rst_n``          in     Control reset, active low, asynchronous assert
========================  =====  ==============================================

In simulation, drive both clocks from one process so that their common
rising edges fall in the same time step.

Both resets are synchronized inside the block, assertion and release alike.
The compute domain enters reset on the second ``clk`` edge after ``rst_n``
falls and leaves it on the second ``clk`` edge after ``rst_n`` rises. The
control domain does the same on ``fabric_clk`` with ``fabric_rst_n``. Hold
each reset low for at least three cycles of its clock. From power-up until a
domain has first entered reset, its outputs are not defined. After that, a
domain works as usual until it enters reset again. While a domain is in
reset, none of its ports accepts a transfer: every
``fr_*_tready`` and ``pc_valid`` is low during compute reset, and
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid``, ``s_axil_rvalid`` and ``irq`` are low during control
reset.

Framer streams
--------------

Each lane has two AXI4-Stream inputs on ``clk``. A transfer takes place on a
rising edge where ``tvalid`` and ``tready`` are both high.

=====================  =====  ======  ==========================================
Port                   Dir    Width   Description
=====================  =====  ======  ==========================================
``fr_pay_tdata``       in     32L     Payload bits, bit 0 first
``fr_pay_tvalid``      in     L
``fr_pay_tready``      out    L
``fr_pay_tlast``       in     L       Last payload word of the lane's DMT symbol
``fr_pay_tuser``       in     4L      Symbol number of the word, lane ``k`` at
                                      ``[4k+3:4k]``
``fr_desc_tdata``      in     32L     Tone descriptor
``fr_desc_tvalid``     in     L
``fr_desc_tready``     out    L
``fr_desc_tuser``      in     6L      Descriptor flags, lane ``k`` at
                                      ``[6k+5:6k]``, see below
``fr_desc_tlast``      in     L       Last descriptor of the lane's block
=====================  =====  ======  ==========================================

The descriptor word is laid out as follows.

=========  ======  ============================================================
Bits       Field   Meaning
=========  ======  ============================================================
[31:28]    line    Global line number; bits [31:30] must equal the lane number
[27:16]    tone    Tone index; ``tone[11:5]`` is the block number,
                   ``tone[4:0]`` the position in the block
[15:12]    bits    Bits loaded on the tone: 0, or 2 to 15
[11:0]     gain    Unsigned gain with 10 fractional bits
=========  ======  ============================================================

The descriptor's ``fr_desc_tuser`` field of six bits is laid out as follows.

=========  ===========  =======================================================
Bits       Field        Meaning
=========  ===========  =======================================================
[0]        terminating  Tone of one of the two trellis-terminating 4D symbols
                        of its line's DMT symbol
[1]        lone         First non-zero tone of a line that has an odd number
                        of non-zero tones in the DMT symbol
[5:2]      symbol       Number of the descriptor's DMT symbol, modulo 16
=========  ===========  =======================================================

Every descriptor and every payload word carries the number of its DMT symbol
(see `Symbol numbers`_). The payload word with ``fr_pay_tlast`` belongs to the
symbol that it ends.

Blocks and symbols
~~~~~~~~~~~~~~~~~~

Tones are handled in blocks of 32 positions. For every block, the framer
sends each lane exactly one descriptor for each position and each of the
lane's lines that is active (see `Configuration`_), so a block of a lane
with ``n`` active lines holds ``32n`` descriptors. The last of them carries
``fr_desc_tlast``. Within a block the order of descriptors is free, but the
trellis pairs the non-zero tones of each line in the order in which they
arrive. A block whose number ``tone[11:5]`` is 0 starts a DMT symbol, and
resets the trellis state of each of the lane's lines to zero. The framer pads
the last block of a symbol with 0-bit, zero-gain descriptors, so for profile
30a the tones 3,479 to 3,487 of block 108 go out as zero samples.

When a line has an odd number of non-zero tones in a symbol, G.993.2 puts a
0-bit entry ahead of the first of them, so the line's first non-zero tone
forms a 4D symbol (0, y) on its own. The framer marks that descriptor as
lone. The line's other tones pair in order after it. The pair phase and the
trellis state of every line restart at each block 0, so a pair left open at
the end of a symbol never reaches into the next one.

The payload of a lane is one bit stream, consumed in descriptor order across
the lane's lines. Each word's bit 0 is taken first. A symbol's bits start with
the first payload word after the word that carries ``fr_pay_tlast``, and the
bits of the ``fr_pay_tlast`` word beyond those that the symbol's descriptors
take are discarded. Every symbol of an active lane has at least one payload
word, the last with ``fr_pay_tlast``, even when its descriptors take no bits.
At a block 0 the lane discards the payload words that are stale, one a
cycle, or at once for a ``fr_pay_tlast`` word that it has partly used. A
word is stale when it belongs to the open symbol, the one that the lane last
took bits from and whose ``fr_pay_tlast`` word it has not passed, unless the
block 0 carries that symbol's number. A word is stale too when its symbol
number is 1 to 7 behind the block's and no later than that of the block
before, whose descriptors have then used that symbol up. The payload thus
stays aligned after a wrong symbol number on a block 0 or on the block
before it, and realigns at the next block 0 after a wrong block number,
whether that block took bits across a symbol boundary or took none of a
symbol. A block 0 that carries the open symbol's number, as a wrong block
number 0 in the middle of a symbol does, keeps the symbol's words.

The number of bits that a descriptor takes depends on its place in its
line's trellis pair:

=====================================  ==============================
Descriptor                             Payload bits taken
=====================================  ==============================
0-bit tone                             0
First tone of a pair, ``x`` bits       ``x + 1``
First tone of a terminating pair       ``x - 1``
Second tone of a pair, ``y`` bits      ``y - 2``
Lone tone, ``y`` bits                  ``y - 1``
Lone tone of a terminating pair        ``y - 3``
=====================================  ==============================

A terminating pair is one whose first tone, or whose lone tone, has the
terminating flag set. The two terminating pairs of a line force its trellis
state to zero. A lone terminating tone occurs when the line has one or three
non-zero tones, and then has at least 3 bits.

A lone tone is encoded with the conversion of G.993.2 for x = 0. Its payload
bits are u1 to u(y-1), or u3 to u(y-1) when it terminates, in which case u1
and u2 are set by the trellis state as for any terminating pair. Bits above
u(y-1) count as 0. The trellis state gives u0 and steps once with u1 and u2,
as for any pair. The tone's label is w with w0 = u2 xor u3,
w1 = u0 xor u1 xor u2 xor u3, and w(i) = u(i) for i from 2 to y-1, mapped
like the second tone of a pair. This rule has not been checked against the
bit conversion of G.993.2, whose text is not at hand. A lone flag on a tone
that is not the first non-zero tone of its line in the symbol is still
encoded in this way, the line's open pair is abandoned, and the trellis step
of its first tone stands. No flag is raised for it.

Each non-zero tone is mapped to a point (X, Y) of its constellation, and each
coordinate is multiplied by the gain, rounded to nearest with ties away from
zero to 5 fractional bits, and saturated to 16 bits. A 0-bit tone gives
I = Q = 0 and takes no trellis step. The sample of a tone is the 32-bit word
{I[15:0], Q[15:0]}.

Protocol errors
~~~~~~~~~~~~~~~

The following descriptors are protocol errors. Each still takes its position
in the block, and its ``fr_desc_tlast`` still ends the block, but it takes no
payload, leaves the trellis alone, writes no sample, and sets a sticky flag
in ``ERROR`` (see `Control port`_). Traffic goes on.

* ``bits`` is 1 (flag ``BITS``).
* ``line`` belongs to another lane, or is not active in the block
  (flag ``LINE``).

A descriptor that is both sets both flags.

A block whose ``fr_desc_tlast`` comes with a descriptor count other than
``32n`` sets flag ``COUNT`` at that descriptor. The positions that the block
did not write hold stale samples.

Acceptance and latency
~~~~~~~~~~~~~~~~~~~~~~

A lane accepts a descriptor only when it can write its sample to its bank
within the lane latency, and only when the block can be sent within the block
latency once complete. It holds ``fr_desc_tready`` low while both of its
buffers wait for the read side, and it takes the last descriptor of a block
only so late that the read side can start the block at once. A lane that is
not active holds both ``tready`` outputs low.

When two blocks are being written at once, as when a lane switched off at a
block 0 still finishes the block before, only one of them may close at a
time. A block closes once every lane of it has taken its last descriptor.
The older block goes first while each of its lanes has taken its last
descriptor or stands at it, the one before taken, and otherwise the newer
block goes first once each of its lanes has. A lane of the other block then waits at its last
descriptor, with ``fr_desc_tready`` low, until the read side is about to
finish the block that closed. The framer must therefore not hold a lane's
last descriptor of a block until other lanes have taken the last descriptor
of a later block.

The payload stream must keep up with the descriptors: the latency limits
below hold while ``fr_pay_tvalid`` is high whenever ``fr_pay_tready`` is.

======================  =====  =================================================
Figure                  Limit  Definition
======================  =====  =================================================
Lane latency            9      ``clk`` edges from the edge that takes a
                               descriptor (not counted) to the edge that writes
                               its sample into the lane's bank (counted). The
                               write is seen at the bank macro's write port.
Block latency           9      ``clk`` edges from the edge that writes a block's
                               last sample (not counted) to the edge after which
                               the block's first beat is on the precoder bus
                               (counted), with ``pc_ready`` held high
Throughput              445.3  Million line-tones per second on the precoder
                               bus (560 at most, one tone of 16 lines every
                               four cycles)
======================  =====  =================================================

Both latencies apply to blocks without protocol errors. A wrong block or
symbol number counts as one here. At the first block 0 after such an error,
a lane that discards stale payload words other than the partly used
``fr_pay_tlast`` word of the symbol before (see `Blocks and symbols`_) takes
about a cycle for each word, and the lane latency does not hold for the
descriptors that wait meanwhile.

Resynchronization
~~~~~~~~~~~~~~~~~

A lane that resynchronizes restarts both of its streams at the start of one
symbol, as follows.

1. It takes and discards payload words up to and including the next word
   with ``fr_pay_tlast``. The symbol after that word's is the payload's
   restart symbol.
2. It takes and discards descriptors until the first descriptor of a block
   0, whose symbol number is the descriptors' restart symbol.
3. The later of the two is the lane's restart symbol. The stream that is
   behind goes on discarding until it reaches the start of that symbol: a
   payload word is discarded while its symbol number differs, and
   descriptors are discarded up to the first descriptor of a block 0 of that
   symbol.

After ``rst_n`` ends, every lane that is active in the configuration adopted
then resynchronizes, and all of them restart at the same symbol, the latest
of their own restart symbols. The same holds when lanes become active while
no lane was active. A lane that has found its own restart symbol holds the
stream that has reached it, with its ``tready`` low, until every active lane
has found its own. No block passes through the buffers before the lanes
restart, so they open block 0 of one symbol together.

A lane that has just left reset takes a descriptor as the first of a block
only after it has taken one with ``fr_desc_tlast``, so a block 0 that begins
with the first descriptor it is offered is discarded, and the lane restarts a
symbol later.

A lane that becomes active at a block other than a block 0 while other lanes
run resynchronizes alone, in the same three steps. The blocks that it
discards still pass through its buffers, and its lines are sent as zeros in
them, so the lanes stay in step. A lane that becomes active at a block 0
starts in step without discarding descriptors. If it left in the middle of a
resynchronization, or still holds payload words from before it left, it first
discards the payload words that it holds or is offered whose symbol number
differs from that block's, so its bits start with the block's symbol.

A lane that is not active when ``rst_n`` ends does not take part. The framer
must go on offering its streams where they stand, since it cannot withdraw a
descriptor or a payload word that it offers. If the lane was active, held
payload words or was in the middle of a resynchronization when the reset
came, the reset has cleared that state, and the lane cannot tell where its
payload stream stands. When it becomes active again, at any block, it
resynchronizes alone in the three steps above, and its lines are sent as
zeros until it restarts. It thereby discards the rest of a symbol whose
first words the reset cleared, and what the framer still offers of the
symbol that the reset cut.

If the lane was off and held no payload word but had a symbol open (it had
taken the bits of a symbol, or started a symbol that takes none, and not
yet taken that symbol's word with ``fr_pay_tlast``), its payload stream
stands inside that symbol. When it becomes active again at a block 0, it
discards the payload words that it is offered up to and including the next
word with ``fr_pay_tlast``, then those whose symbol number differs from the
block's, and its bits start with the block's symbol. Its samples are exact
from that block, whatever the number of symbols that it was off. At another
block it resynchronizes alone.

The framer must also go on offering the lane the blocks from before the
reset that the block counts as cut off from it, and no other block from
before the reset. These are the rest of the block that the lane was inside,
every block with the lane's lines in it that another lane had started before
the edge at which the compute domain entered reset, and, when there is
neither, a block whose first descriptor the framer was offering the lane at
that edge, unless it is the block ``T`` at which the lane leaves. An
``APPLY`` that reaches the compute side after that edge changes none of
these blocks. The lane discards their descriptors, up to their
``fr_desc_tlast``, without passing them through the buffers, so its later
blocks pair with the other lanes'. Its next block is the one at which it
becomes active again. This holds too for a lane that takes over from lanes
switched off (see `Configuration`_): it discards those descriptors before it
waits for block ``T``.

A lane that held none of that state when the reset came stands at a symbol
boundary in its payload stream and at a block boundary in its descriptor
stream, and comes back as one that held none.

The block keeps these records through further compute resets until the lane
finds the boundary that it lacks, and a control reset alone leaves them. They
are cleared while both domains are in reset, as at power-up, so a lane that
becomes active for the first time after both resets comes back as one that
held none. The framer must then start every lane's streams afresh, at a
block's first descriptor and a symbol's first payload word.

Symbol numbers
~~~~~~~~~~~~~~

The framer numbers DMT symbols modulo 16. Each symbol's number is one more
than that of the symbol before it, and symbol 15 is followed by symbol 0, so
descriptors and payload pass from 15 to 0 as across any other symbol
boundary. The block keeps no count wider than these four bits, neither in
the lanes nor in the block tags. It compares numbers modulo 16, and when it
chooses a restart symbol it takes a number 1 to 7 ahead of another as the
later one. Of a lane's payload and descriptor restart symbols 8 apart, it
takes the descriptors'. The framer must therefore keep the two streams of a
lane, and the lanes that restart together, fewer than 8 symbols apart.

A lane that is switched off keeps the payload words that it has taken and not
used up, at most four. They include the word with ``fr_pay_tlast`` that ends
the lane's last symbol when bits of it were left over, and any words of the
next symbol that the framer had already handed over. When the lane restarts
alone, it discards the held words whose symbol number differs from its
restart symbol's and takes the others as the first bits of that symbol. A
word held for 16 symbols, or any multiple of 16, carries the restart
symbol's number, and the block cannot tell it from a current word, so it
would shift every bit of the symbol. The framer must not restart a lane at a
later symbol with the same number as one of the last four payload words that
the lane took before it was switched off. For example, a lane that last took
words of symbols 8 and 9 must not restart at symbol 24 or 25, which are
numbered 8 and 9 again, but may restart at symbol 26.

A lane that comes back at a block other than a block 0 takes a held word with
``fr_pay_tlast`` as the word of step 1 in `Resynchronization`_, so its
payload's restart symbol is the one after its last symbol, however long ago
that was. When that number is 1 to 7 ahead of the descriptors' restart
symbol, the lane waits for the next symbol with that number, up to 7 symbols
later than the framer expects, and its lines are sent as zeros until then.
To have such a lane restart at the next block 0, bring it back within 8
symbols of its last symbol, or bring it back at a block 0.

A lane that restarts together with the other lanes, after a compute reset or
when it comes on while no lane is active, discards every held word first, so
neither rule applies to it. A lane that is off when a compute reset ends is
covered in `Resynchronization`_.

Precoder bus
------------

=================  =====  ======  ==============================================
Port               Dir    Width   Description
=================  =====  ======  ==============================================
``pc_valid``       out    1       Beat valid
``pc_ready``       in     1       Precoder takes the beat
``pc_data``        out    128     Sample ``s`` at ``[32s+31:32s]``, {I, Q}
``pc_tone``        out    12      Tone of the beat
``pc_line``        out    16      Line of sample ``s`` at ``[4s+3:4s]``
``pc_last``        out    1       Last beat of the tone
=================  =====  ======  ==============================================

A beat is transferred on a rising edge of ``clk`` where ``pc_valid`` and
``pc_ready`` are both high. While ``pc_valid`` is high and ``pc_ready`` is low,
all outputs hold. Every tone of a sent block goes out as four beats, in tone
order within the block and block after block. Beat ``b`` (0 to 3) carries the
precoder input positions ``4b`` to ``4b+3`` of the tone's line order, and
``pc_last`` is set on beat 3. A line that is not active in the block, or whose
lane discarded the block, is sent as a zero sample with its line number.
Blocks are sent in the order in which they complete. Any pattern of
``pc_ready`` is allowed, and no sample is lost or repeated through it.

Line order table
----------------

The line order is a table of 64 words of 64 bits, one per group of 64 tones
(``tone[11:6]``). Field ``p`` of a word, bits ``[4p+3:4p]``, is the line at
precoder input position ``p``. The table is not reset and its words are not
checked: a word that is not a permutation sends a line twice.

The read side fetches the word of a block's group before the block's first
beat and uses it for the whole block. A word written through the control port
is used by every block whose last sample is written to the banks after the
write response, and by no block whose first beat comes before the write's
address and data are accepted. For the blocks in between, the order is
free.

The table has one port. When a fetch by the read side and a control-port
access meet, the fetch goes first and the control access waits.

Control port
------------

The control port is an AXI4-Lite slave on ``fabric_clk`` with a 12-bit
address and 32-bit data. ``s_axil_awprot`` and ``s_axil_arprot`` are not
present. The slave handles one write and one read at a time. The address and
data of a write may come in either order. When a read and a write arrive in
the same cycle, the write is done first. Byte strobes are ignored, and every
write is a whole word. An address outside the map reads as 0 and ignores
writes, with response OKAY.

========  ==================  ====  ===========================================
Offset    Name                Type  Description
========  ==================  ====  ===========================================
0x000     ``ID``              RO    0x444D_5445
0x004     ``ENABLE``          RW    [0] enable for the whole block
0x008     ``LANE_MODE``       RW    [L-1:0] lane ``k`` on
0x00C     ``SHOWTIME``        RW    [15:0] line ``l`` in showtime
0x010     ``APPLY``           RW    Write: [0] apply, [14:8] target block.
                                    Read: [0] apply pending, [14:8] target
0x014     ``ACTIVE``          RO    Configuration in force: [0] enable,
                                    [7:4] lane on, [31:16] showtime
0x020     ``ERROR``           W1C   Sticky flags, see below
0x024     ``IRQ_ENABLE``      RW    Same layout as ``ERROR``
0x030     ``BLOCKS_SENT``     RO    Blocks sent on the precoder bus, wraps
0x034     ``BLOCKS_DROPPED``  RO    Blocks dropped by the read side, wraps
0x038     ``REVISION``        RO    [15:8] major, [7:0] minor release
0x800     ``ORDER``           RW    Line order word ``g``: low half at
                                    0x800 + 8g, high half at 0x804 + 8g
========  ==================  ====  ===========================================

All RW registers reset to 0 with the control domain. A write to ``APPLY``
with bit 0 clear is ignored. ``APPLY`` [14:8] reads the target of the last
apply since the control domain's reset, and 0 before the first. ``ERROR``,
``BLOCKS_SENT`` and ``BLOCKS_DROPPED`` are reset by the control domain's
reset only, so a compute reset alone leaves them. They stay 0 while the
control domain is in reset, so blocks and flags of that time are not
counted. The two counters are 32 bits wide.

``BLOCKS_SENT`` counts a block once the precoder has taken its last beat,
the beat with ``pc_last`` high and ``pc_tone[4:0]`` = 31. The precoder takes
a beat at the ``clk`` edge at which ``pc_valid`` and ``pc_ready`` are both
high, and the count goes up at the next ``clk`` edge. A block whose last beat
waits for ``pc_ready`` is not counted while it waits. A block whose last
beat is taken at the ``clk`` edge at which the compute domain enters reset
is not counted. Release 1.2
counted a block in the cycle after its last beat was first put on the bus,
whether or not the precoder had taken it.

``REVISION`` reads 0x0000_0107 in release 1.7, and the table in `Registers
at three lanes`_ gives every part's values. Its bits come from tie cells, not
registers, so no reset changes it.

``ERROR`` holds ``BITS`` in [3:0], ``LINE`` in [7:4] and ``COUNT`` in [11:8],
one bit per lane, ``MISMATCH`` in [12] and ``REPLACED`` in [13]. Writing 1 to
a bit clears it. A write to ``ERROR`` clears the flags that are set by the
``clk`` edge at which its ``s_axil_bvalid`` rises, and a flag raised after
that edge stays set. ``BITS``, ``LINE`` and ``COUNT`` rise at the second
``clk`` edge after the edge that takes their descriptor, or later while the
lane waits for payload bits. ``LINE`` of a late ``APPLY`` (see
`Configuration`_) rises at the second ``clk`` edge after the later of the
lane's start and the adoption. ``irq`` is high while any bit of ``ERROR`` is
set together with its bit of ``IRQ_ENABLE``, and follows ``ERROR`` and
``IRQ_ENABLE`` at the next ``fabric_clk`` edge.

``REPLACED`` is set by a write to ``APPLY`` with bit 0 set that finds a
configuration pending, and the write still replaces that configuration. The
pending bit is judged as ``APPLY`` [0] would read it in the ``fabric_clk``
cycle that carries out the write. The compute side can still adopt the
earlier configuration at the edge that ends that cycle or at the ``clk``
edge after it, and ``REPLACED`` is then set all the same. ``ACTIVE`` shows
which configuration is in force. A control reset alone leaves a pending
configuration pending, so the first ``APPLY`` after it sets ``REPLACED``.
``REPLACED``
is raised and cleared only by control-port writes, which are carried out
one at a time, so a raise never meets its own clear. Like the other flags it
is reset by the control domain's reset only. While the compute domain is in
reset nothing is pending, so an ``APPLY`` then does not set it. Release 1.2
has no ``REPLACED``, and ``ERROR`` [13] and ``IRQ_ENABLE`` [13] read 0
there.

Configuration
~~~~~~~~~~~~~

A lane is active in a block when ``ENABLE`` [0], its ``LANE_MODE`` bit and at
least one of its lines' ``SHOWTIME`` bits are set, and a line is active when
its lane is active and its ``SHOWTIME`` bit is set. ``ENABLE``,
``LANE_MODE`` and ``SHOWTIME`` are staging registers. Writing ``APPLY`` with
bit 0 set hands them, with the target block ``T`` in [14:8], to the compute
side, and sets the pending bit. The compute side adopts the configuration for
the first block numbered ``T`` that an active lane starts after the write, and
for every block after it, and then clears the pending bit. While no lane is
active, a configuration is adopted as soon as it is applied. A write to
``APPLY`` while a configuration is pending replaces it.

A lane starts a block at the ``clk`` edge that takes the block's first
descriptor, whether or not the descriptor then waits for payload bits. Each
lane compares the number of the block that it starts with ``T`` on its own,
so a wrong block number on one lane does not keep the others from adopting.

The framer must change the lines that it sends at block ``T`` accordingly, so
``APPLY`` must be written before the lanes start block ``T``, and software
tells the framer the target that it wrote. Every lane switches at block
``T``, whichever block each lane is in when ``APPLY`` is written, so all
lanes' entries for one block agree. If one lane has already started block
``T`` when ``APPLY`` is written while another has not, the block still takes
the new configuration, and the lane that started it finishes it with its old
lines. An ``APPLY`` that changes that lane's own lines so late sets its
``LINE`` flag. If every lane has started block ``T`` when ``APPLY`` is
written, the configuration stays pending until the next block numbered
``T``. A line that joins a running lane at a block other than 0 is encoded
from block ``T`` on, with its pair closed and its trellis state at zero at
the start of block ``T``. To start a line at a symbol boundary, as VDSL2
does, write ``T`` = 0.

A lane that the change switches on waits, with its ``tready`` outputs low,
while a lane of the configuration in force also runs under the new one,
since that lane adopts the change when it starts block ``T``. If the change
switches off every lane that runs and switches others on, a lane switched on
takes payload words from the ``APPLY`` on, holds ``fr_desc_tready`` low
until it is offered the first descriptor of block ``T``, takes that
descriptor itself, and that take adopts the change. The framer must then
offer block ``T`` to the lanes switched on only after each lane switched
off has taken the last descriptor of block ``T`` - 1, for ``T`` = 0 that of
the last block of the previous symbol. A lane
switched on at ``T = 0`` starts in step, and at any other block it
resynchronizes. A configuration that switches every lane off is adopted when
an active lane is offered block ``T``, so the framer must still offer that
block. Each lane then takes at most the first descriptor of that block,
discards it, and holds its ``tready`` outputs low.

A reset of the control domain alone returns the registers to their reset
values and applies nothing, so traffic goes on with the configuration in
force. After a reset of the compute domain alone, the compute side adopts at
once the configuration last applied since the control domain's reset, and
its active lanes resynchronize. If none was applied since, every lane is off.
An ``APPLY``, or a control reset, that reaches the compute side at the
``clk`` edge at which the compute domain leaves reset takes effect one cycle
later, so in that cycle the lanes follow the configuration applied before.

Order table window
~~~~~~~~~~~~~~~~~~

A write of a low half is held in a staging register, and a write of a high
half writes the whole word {high half, staged low half} to the table. The
staging register is not tied to a word: the low half last written is used.
A read returns the current half of the table word, not the staged half. An
access to the window while the compute domain is in reset completes with
SLVERR and changes nothing. An access in flight when the compute reset
asserts also completes with SLVERR and read data 0, and whether a write in
it took effect, a low half in the staging register or a high half in the
table, is free. An access in flight when the control reset asserts gets no
response, and the table then holds either the old word or the new one.

A window read returns its data three ``fabric_clk`` edges after it starts,
or four when it meets a fetch by the read side. It starts at its address
handshake, or, if a write whose address and data were accepted by then has
not yet raised ``s_axil_bvalid``, at the edge at which it does.

Read side
---------

A block is sent once every active lane has written it. The block number and
the symbol number that each lane saw are kept with the block. If two lanes
that did not discard the block saw different block numbers or different
symbol numbers, ``MISMATCH`` is set and the block is dropped, and so is every
following block until one in which those lanes all saw block number 0 and
the same symbol number. A block in which every active lane discarded its descriptors is
dropped without a flag. Dropped blocks count in ``BLOCKS_DROPPED``.

Test ports
----------

=================  =====  =====  ================================================
Port               Dir    Width  Description
=================  =====  =====  ================================================
``scan_en``        in     1      Scan shift enable; also opens every clock gate
``test_mode``      in     1      Scan test; resets follow their pins
``scan_in``        in     8      Chain inputs
``scan_out``       out    8      Chain outputs
``irq``            out    1      Interrupt, on ``fabric_clk``
=================  =====  =====  ================================================

In functional use ``scan_en`` and ``test_mode`` are held low.

The 12-line part
----------------

``dmt_encoder_l12`` is the 12-line part. It is the same design with
``LANES`` = 3, so it has the ports above with ``L`` = 3 and serves lines 0 to
11 with lanes 0 to 2. Everything in this document holds for it except what
this section states.

Precoder bus at three lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every tone of a sent block goes out as three beats. Beat ``b`` (0 to 2)
carries the precoder input positions ``4b`` to ``4b+3`` of the tone's line
order, and ``pc_last`` is set on beat 2. While ``pc_ready`` is held high, the
block sends one tone every four cycles, as three beats in consecutive cycles
followed by one cycle with ``pc_valid`` low. After the precoder has held
``pc_ready`` low, the beats of a tone that waits can follow the previous
tone's last beat without that idle cycle. The handshake rules and the lane
and block latency limits are those given above.

======================  =======  ===============================================
Figure                  Limit    Definition
======================  =======  ===============================================
Throughput              333.984  Million line-tones per second on the precoder
                                 bus (420 at most, one tone of 12 lines every
                                 four cycles)
======================  =======  ===============================================

Line order at three lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

Fields 0 to 11 of each order word give the line at precoder input positions
0 to 11, and fields 12 to 15 (bits [63:48]) are ignored. A field at positions
0 to 11 that names a line 12 to 15 is sent as a zero sample with the field's
value on ``pc_line``, exactly as a line that is not active is. The table is
not reset, so a word that was never written can hold such fields, and the
beats of its blocks are still defined. The window reads and writes whole
words, fields 12 to 15 included, as on the 16-line part.

Registers at three lanes
~~~~~~~~~~~~~~~~~~~~~~~~

The register map is the 16-line part's. ``ID`` reads 0x444D_3132, so you can
tell the parts apart by ``ID`` alone. Bits that belong to lane 3 or to lines
12 to 15 are not stored. They read 0 and writes to them are ignored, as
``LANE_MODE`` already treats its bits above ``L-1``.

==================  ====================================================
Register            Bits that read 0 on the 12-line part
==================  ====================================================
``LANE_MODE``       [3]
``SHOWTIME``        [15:12]
``ACTIVE``          [7], [31:28]
``ERROR``           [3], [7], [11] (never set)
``IRQ_ENABLE``      [3], [7], [11]
==================  ====================================================

``REVISION`` counts the releases of each part on its own. Read ``ID`` and
``REVISION`` together to find the function of a device.

=========================  ============  =======  =============================
Part (``ID``)              ``REVISION``  Release  Function
=========================  ============  =======  =============================
16-line (0x444D_5445)      0x0000_0000   1.0,     No ``REVISION`` register, so
                                         1.1      offset 0x038 reads 0.
                                                  ``BLOCKS_SENT`` counts a block
                                                  in the cycle after its last
                                                  beat is first put on the bus.
                                                  No ``REPLACED``
16-line (0x444D_5445)      0x0000_0102   1.2      As releases 1.0 and 1.1
16-line (0x444D_5445)      0x0000_0103   1.3      ``BLOCKS_SENT`` counts a block
                                                  once the precoder has taken
                                                  its last beat. ``ERROR`` [13]
                                                  is ``REPLACED``, enabled by
                                                  ``IRQ_ENABLE`` [13]
16-line (0x444D_5445)      0x0000_0104   1.4      As release 1.3, with the
                                                  block starts, adoption,
                                                  ``LINE`` of a late
                                                  ``APPLY`` and payload
                                                  realignment of that
                                                  release
16-line (0x444D_5445)      0x0000_0105   1.5      As release 1.4, with the
                                                  payload realignment, the
                                                  return of a lane that was
                                                  off at a compute reset
                                                  and the order in which
                                                  blocks close that this
                                                  document gives. A lane
                                                  active after a compute
                                                  reset may also take blocks
                                                  as cut off from it
16-line (0x444D_5445)      0x0000_0106   1.6      As release 1.5, with only a
                                                  lane that is off when
                                                  ``rst_n`` ends taking
                                                  blocks as cut off. An
                                                  ``APPLY`` that switches a
                                                  lane off may be adopted at
                                                  a block before ``T``
16-line (0x444D_5445)      0x0000_0107   1.7      As release 1.6, with every
                                                  configuration adopted at
                                                  block ``T``
12-line (0x444D_3132)      0x0000_0100   1.0      As release 1.3 of the 16-line
                                                  part
12-line (0x444D_3132)      0x0000_0101   1.1      As release 1.4 of the 16-line
                                                  part
12-line (0x444D_3132)      0x0000_0102   1.2      As release 1.5 of the 16-line
                                                  part
12-line (0x444D_3132)      0x0000_0103   1.3      As release 1.6 of the 16-line
                                                  part
12-line (0x444D_3132)      0x0000_0104   1.4      As release 1.7 of the 16-line
                                                  part
16-line, 160 MHz grade     0x0000_0180   1.0,     As release 1.3. Bit 7 set
(0x444D_5445)                            1.1      marks the 160 MHz grade
16-line, 160 MHz grade     0x0000_0182   1.2      As release 1.4. Bit 7 set
(0x444D_5445)                                     marks the 160 MHz grade
16-line, 160 MHz grade     0x0000_0183   1.3      As release 1.5. Bit 7 set
(0x444D_5445)                                     marks the 160 MHz grade
16-line, 160 MHz grade     0x0000_0184   1.4      As release 1.6. Bit 7 set
(0x444D_5445)                                     marks the 160 MHz grade
16-line, 160 MHz grade     0x0000_0185   1.5      As release 1.7. Bit 7 set
(0x444D_5445)                                     marks the 160 MHz grade
=========================  ============  =======  =============================
