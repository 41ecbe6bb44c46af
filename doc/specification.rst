.. ============================================================================
.. specification.rst
.. Specification of the decode engine
.. ============================================================================

==============================================================================
Buddleia-WLD specification
==============================================================================

Buddleia-WLD is the WebP lossless decode engine of the image-transcoding
accelerator, which carries 16 copies of it. It takes the entropy-coded data of
one image at a time, with the prefix-code tables that the upstream header parser
has built, and returns the image's ARGB pixels. The engine is one hardened level
in ASAP7, implemented flat, at 1.067 GHz with 14 SRAM macros. The level, its top
module and its sign-off configuration are named ``buddleia_wld``. The B0
revision is a second sign-off configuration of the same level,
``buddleia_wld_b0``, made by a scripted ECO on the routed A0 database.

Ports and registers are specified in the Buddleia-WLD interface specification.
The bitstream terms follow the WebP lossless bitstream specification.


1  Design
==============================================================================

Decoding runs in two passes that overlap through a ping-pong token buffer.

Pass 1 reads the table stream and writes the prefix-code tables of the image
into the table pool. It then decodes the entropy-coded stream one prefix-coded
symbol every two cycles, assembles literals from their four symbols, reads the
extra bits of lengths and distances, maps distance codes to pixel offsets and
writes one 34-bit token for each literal, backward copy or color-cache symbol.

Pass 2 replays the tokens into residual pixels. Replay writes them into a
residual window of four banks, reads near copies from the window and far copies
from the shared buffer, keeps the color cache, and spills residual rows to the
shared buffer for the far copies of later rows. Reconstruction lanes, one image
row each in a staggered wavefront, apply the inverse transforms and send the
ARGB pixels out on a 128-bit AXI4-Stream.

The one sizing parameter is ``LANES``, the number of reconstruction lanes, and
it is 4 because of the rates. A lane's predictor loop gives half a pixel a
cycle, so four lanes take two pixels a cycle, which is the replay width of
``LANES/2``. Two lanes would give at most one pixel a cycle on a 256-color
palette image with a predictor, exactly the ``palette_pixel_cycles`` limit of
1.00 (section 10), with no cycle left for the lanes' row turns. An odd count
would need a replay of a fractional number of pixels a cycle. Six or more lanes
add a lane's cells each for a rate that pass 1 cannot feed. Note that the RTL
supports 4 only, because the window and replay map row r to bank and lane r
mod 4. This is a limitation of the RTL, not the reason for the count. The cell
counts at 4 lanes are given in section 14.


2  Function
==============================================================================

2.1  Images
------------------------------------------------------------------------------

The engine decodes images of WebP lossless main-image data up to 2,048 pixels
wide and 16,384 rows high, with any of the four transforms in any order, each at
most once, a color cache of 1 to 10 bits, meta prefix codes and prefix codes of
any length up to 15 bits (WebP lossless bitstream specification, sections 4,
5.2.3 and 6.2.2). The upstream header parser decodes the header, the transform
data, the color table and the prefix codes. It sends the results as table-stream
records and places the predictor and cross-color images in the shared buffer.
The engine decodes the entropy-coded main-image data and applies the inverse
transforms.

Three kinds of image take the software path (section 9): those over 2,048
pixels wide, those whose tables exceed the pool limit and those with an 11-bit
color cache.

2.2  Pass 1
------------------------------------------------------------------------------

Pass 1 takes an image when a START is pending and its own pass of the previous
image is done. It reads the IMAGE record, checks it against the software-path
limits, loads the tables and the palette, and then decodes the bit stream while
the loader writes entropy-image rows into the pool as pass 1 reaches them. Each
decoded symbol is taken from the table group that the entropy image selects for
the pixel's block.

Decoding starts at the header of the first record after the TABLE records, so
on a palette image it starts while the palette words are still being read. The
palette does not hold pass 1 back. Instead, the lanes' palette lookups wait in
the side rows until the image's palette is written in full (section 4.5 and
rule 12 of section 6).

The loader stores each table entry in a pre-decoded form. A leaf gets its total
shift (code bits plus extra bits) and a link gets its second-level index mask,
so the symbol loop needs no adder on the entry. A leaf of class 3 or with more
than 18 extra bits is stored as invalid.

The token builder assembles a literal from its green, red, blue and alpha
symbols and turns a length prefix and a distance prefix with their extra bits
into a copy (WebP lossless bitstream specification, section 5.2.2). It maps
distance codes 1 to 120 through the distance map with the coded width and
subtracts 120 from larger codes, and a distance below 1 becomes 1. A color-cache
symbol becomes a cache token. A code with a single symbol consumes no bits and
still counts as one decoded symbol. The builder tracks the pixel position and
checks every copy against the pixels decoded so far and the pixels left.

An error found by pass 1 travels down the token pipeline as a marker behind the
tokens decoded before it. Those tokens are still sent to pass 2, the error is
reported once, and no END token follows it.

2.3  Pass 2
------------------------------------------------------------------------------

Replay expands the tokens into residual pixels in stream order, two a cycle.
A literal gives its own pixel, a cache token gives the color at its index and a
copy gives ``length`` pixels from ``distance`` pixels back. Every residual pixel
is inserted into the color cache in stream order, and row r goes to lane
r mod ``LANES``.

Each lane holds one unit of each transform type, chained in the reverse of
their bitstream order as set by the image's control tokens (WebP lossless
bitstream specification, section 4). The predictor's neighbors are taken at the
predictor's own place in the chain, so the previous-row memory and the links
between lanes carry predictor-domain values. The predictor mode is the low four
bits of green in the predictor image, and modes 14 and 15 predict 0xff000000.
Transforms read after the color-indexing transform work on the coded (packed)
width, and the color-indexing unit unbundles each coded pixel into 1, 2, 4 or 8
output pixels. A palette index at or beyond the palette size gives 0x00000000.

Pixels leave in row-interleaved order. Each beat carries four consecutive pixels
of one row from one lane, and the accelerator's pixel writer places the beats by
row. Raster order would need the three younger rows of the wavefront buffered in
full, and no memory of the engine holds them.


3  Units and pipeline
==============================================================================

3.1  Units
------------------------------------------------------------------------------

Data flows from west to east. The units, their modules and their rates are
listed below.

=====================  ========================  ======================================================
Unit                   Module                    Function and rate
=====================  ========================  ======================================================
Stream inputs          ``wld_stream_in``         Registers and skid buffers for ``bs_`` and ``pt_``, 64
                                                 bits a cycle each
Table loader           ``wld_table_loader``      Parses records, pre-decodes and writes tables, stages
                                                 the palette and entropy-image rows, checks the
                                                 software-path limits, one record word a cycle
Prefix decoder         ``wld_prefix_decoder``    Bit window and the symbol loop over pool banks 0 and 1,
                                                 one symbol every two cycles at any code length
Token builder          ``wld_token_builder``     Literals, extra bits, distance map, position and group,
                                                 at most one token a symbol
Token buffer           ``wld_token_buffer``      Two 256-entry banks in ping-pong and the token
                                                 lookahead queue, one write and one read a cycle
Replay                 ``wld_replay``            Copy classification, two pixel slots a cycle, history,
                                                 far copies and spill
Color cache            ``wld_color_cache``       Insert queue, hash, four banks, pending inserts and the
                                                 clear, two inserts and one lookup a cycle
Window ports           ``wld_window``            Word assembly, read registers and pixel selects beside
                                                 each residual bank, one access per bank a cycle
Reconstruction lane    ``wld_lane``              Inverse transforms of one row, half a pixel a cycle, one
                                                 instance per lane
Side rows              ``wld_side_rows``         Palette, ring of side beats, eight side-entry fetchers
                                                 and their queues, one macro access a cycle
Previous row           ``wld_prev_row``          Predictor-domain row above each lane, one grant a cycle
Pixel output           ``wld_pixel_out``         Beat assembly, lane choice and tags, one beat a cycle
Shared-buffer master   ``wld_axi_master``        Spill writes, far-copy and side-row reads, one beat a
                                                 cycle each way
Core control           ``wld_core_control``      Start, abort, quiet tracking and error collection
Register file          ``wld_ahb_regs``          AHB-Lite slave, registers and interrupt
Crossings              ``wld_cdc``               Command and event handshakes, status levels
=====================  ========================  ======================================================

Clock gates, synchronizers, reset synchronizers and SRAMs are reached only
through the wrappers ``wld_clock_gate``, ``wld_sync``, ``wld_reset_sync`` and
``wld_sram_DEPTHxWIDTH``.

3.2  Symbol loop
------------------------------------------------------------------------------

The prefix decoder's bit window is one of the two loops that the architecture
fixes at two cycles. Pool bank 0 reads the root entry at the first edge. During
the first cycle the decoder forms the second-level address from that entry and
15 registered window bits, and bank 1 reads it at the second edge. The window is
registered at the end of the first cycle. In the second cycle the decoder takes
the root or the second-level entry, shifts the window by the entry's total
shift and forms the next root address at bank 0's pins. Every symbol therefore
takes two cycles, whatever its code length, and a code longer than the root
table costs nothing extra.

After a green symbol the next code depends on the entry's class (red after a
literal, distance after a length prefix, the next pixel's green after a cache
index). The second cycle therefore forms three candidate tables from the token
builder's flops while bank 1 is read, each with its index mask already decoded.
The entry's class bits pick one, and its base is added to the shifted window.
After any other code there is a single candidate. In the same cycle the 15 bits
that follow the symbol are cut from the live window and registered for the next
first cycle, which then holds only an AND and an add after bank 0.

Each bank's port select is folded into the adder that forms its loop address.
Directory reads, table writes and the restart from the wait state enter as a
base with an empty index mask, so nothing but the adder stands between one
bank's read data and the other bank's address pins. The restart address is held
as its base, its mask and 8 window bits and is added at the bank-0 port.

The window is refilled from three 64-bit words and a 6-bit offset, one word a
cycle while fewer than three are held. The next root address is formed directly
only while at least 74 bits are buffered (33 for the current symbol and 41 for
the next) or ``bs_tlast`` has arrived, and the loop waits otherwise. Bits past
the last present byte read as zero.

Bank 0 is free for directory reads at the edge that ends the first loop cycle,
and bank 1 at the edge that ends the second. Both are free while the loop waits,
and directory reads win over table writes. The token builder holds the group of
the current block and fetches the next block's group in raster order. A copy
that ends in either block continues without a stall. After any other copy the
position is walked one row a cycle and the group fetched again, which
happens on meta-code images only.

The directory address leaves the token builder from registers. The last pixel
of the current segment, its right neighbor and the last row of the block row
are held as flip-flops and loaded from values prepared in the cycle before.
This holds because two symbols never arrive in consecutive cycles, which an
assertion in the token builder checks. Directory requests are offered one
cycle after their conditions hold, and a fetched group is kept only if it still
matches the position, so a stale request costs a read and nothing else. The
block-position arithmetic assumes blocks of 2 to 4,096 pixels, a superset of
the 4 to 512 that the format allows.

The token builder takes each symbol after one register stage, so a token leaves
pass 1 one cycle after its symbol is decoded. Its room check counts that stage
and admits a symbol while at most 6 tokens are in flight (5 when a symbol
arrives in the same cycle). A copy past the end (error 3) is reported one cycle
after its length symbol, still ahead of the distance in stream order, and the
END token follows the image's last symbol one cycle later than the pixel count
alone would need.

3.3  Lane loop
------------------------------------------------------------------------------

Each lane's left-neighbor recurrence is the second fixed loop. In the first
cycle the lane forms every predictor from the left pixel and the row above,
with full selects and unclamped sums. In the second it clamps, averages and adds
the residual. The result is the next pixel's left neighbor, so a lane accepts a
pixel every second cycle.

Work that does not need the left pixel is done before the loop. The predictor
registers the top and top-right pixels, the block's entry select, the border
mode and its ready conditions from the row state in the cycle before a pixel
can be accepted, and in the cycle of the accept it decodes the mode and forms
the sums and differences of the row above. The accept itself loads only the
stage-1 valid flag. The row state (column, word buffer select, row end and
entry pop) moves in the next cycle from the stage-1 registers, and the
prepare logic of that cycle reads the state as it will be after the move. The
stages of a pixel accepted in cycle t are listed below.

=========  ========  ==========================================================
Stage      Cycle     Work
=========  ========  ==========================================================
Prepare    t - 1     Top and top-right pixels, entry select, border mode,
                     neighbor and word checks
Accept     t         Mode decode, top less top-left, top less twice top-left,
                     top distances
Stage 1    t + 1     Predictors from the left pixel, operands of the final sum,
                     select distances, row state move
Stage 2    t + 2     Final sum, clamp and select, result to the left-neighbor
                     register and the output queue
Stage 3    t + 3     Result written into its word buffer
=========  ========  ==========================================================

The prepared registers are stale in the cycle after an accept, which the
two-cycle loop leaves idle anyway, and in the cycle after a clear. A pixel that
waits for a word of the row above is accepted two cycles after the read
response at the earliest, and a finished word is offered to the previous-row
memory in the cycle after its last pixel's stage 3. The last pixel of a row
takes the row's first pixel as its top-right (section 3.5), so in a row of two
pixels it waits one cycle for the first pixel to leave stage 2.

3.4  Replay
------------------------------------------------------------------------------

Tokens reach replay through a 4-entry lookahead queue, 13 lookahead stages and
a 16-entry queue of decoded tokens. The lookahead stages sort each copy into one
of three kinds by its distance d:

=========  ============================================================  ==================
Kind       Condition                                                     Source
=========  ============================================================  ==================
History    d <= 18                                                       Replay's 18-pixel
                                                                         history
Near       d > 18 and the copy is near by rule 2 of section 6            Residual window
Far        Any other copy                                                Shared buffer
=========  ============================================================  ==================

Near distances are split into rows and columns with the reciprocal
``floor(8192 / Wc) + 1`` in lookahead stages 1 to 8, which is exact below 8,192.

Replay has two pixel slots a cycle and fills both while tokens are available.
A slot left over at the end of one token is filled from the next token, and the
last pixel of one row and the first pixel of the next share a cycle when they
fall together. Slot 1 stays empty in a cycle when:

- it needs a new word of the bank from which slot 0 also loads a new word
  (a copy not read ahead),
- both slots would complete a 4-pixel spill beat,
- it is a cache token, because lookups are made from slot 0 only,
- slot 0 holds the image's last pixel.

Each bank has a replay word register, a spare word register and a one-pixel
carry. When one slot loads a new word into a bank whose old word the other slot
still needs, the carry keeps that slot's pixel of the old word, so two slots on
two words of one bank lose no slot. The first source word of the next copy,
which may lie behind one literal or cache entry, is read into the spare
register once the head has at most two pixels left after the cycle, if no slot
of that cycle reads the bank or uses its spare word, the read is not held for
a deferred write (below) and the distance is at least 22, or at least 23 when
the copy lies behind a skipped entry. With up to 7 pixels of the source word
after the source pixel, and the head's remaining pixels and the skipped pixel
still to issue after the read, at least ``d - 10`` pixels (``d - 11`` behind a
skipped entry) issue after the word's last pixel up to the read. At most 11
issue in that pixel's cycle and the five after it, so at 12 or more the read
comes at least 6 cycles after it. A copy that starts at pixel 7 of a word, or whose
first pixel shares a cycle with a new word of the copy before, then loses no
slot. Slot 1 of a
distance-1 copy takes the pixel of slot 0 in the same cycle, which is the only
pixel not yet in the history. The window reports a row free in the cycle in
which its lane's last read is granted, and replay takes that report into a
register. The row is therefore free for replay one cycle after the grant, and
replay may start a new row in that bank in that cycle, because the new row's
first write reaches the bank eight cycles later.

A bank may hold one row more than ``rows_per_bank`` for a while. The extra row
takes the slot of the bank's oldest row while its lane still reads that row,
and replay completes a word of it only when the lane's word index, taken into
a register as the free report is, has passed the word. Replay therefore need
not wait for a lane to finish reading a row before it starts the next row of
that bank.

A window read and a cache lookup return their data six cycles after issue, and
a window word is written to its bank eight cycles after the issue of its last
pixel. A read issued k cycles after that issue reaches the bank pins k + 2
cycles after it, so a read with k up to 5 would return the old word. For k = 6
the read meets the write. The read takes the bank, and the window keeps the
word in its one deferred-write register until a cycle in which the bank has
neither a replay read nor another word write, and returns it from the register
to a read of the same word. Replay holds a read only when its bank has a write
landing while another word waits in the register, and keeps the same account
of the register. A lane reads a bank only in a cycle with neither, so never
before the deferred word is written. The source word of a near copy must have
had its last pixel issued at least 6 cycles before. At two pixels a cycle,
with up to 7 pixels of the word after the source pixel, that needs
``floor((d - 7) / 2) >= 6``, or d >= 19, so copies with d <= 18 read the
history.

A far copy takes a read job from a 2-entry queue, which computes the source
address (row times ``SPILL_PITCH``) and reads only the wanted pixels into the
far buffer. Its reads follow rules 3 and 4 of section 6. The lookahead runs
into the next image while the current one still issues, so each job carries a
tag of its image and starts only once that image is active, against that
image's width and spill frontier. Jobs queued for the next image do not hold
back its START (case ``far_next_image``).

A far read beat is registered at the port and then aligned into a register
stage before it is written into the far buffer, so its pixels can issue from
the third cycle after the beat is on the port. Spill beats and the end
positions of spill bursts are likewise written into their queues one cycle
after they are counted. The count is not delayed, because the W beat of a
pushed beat follows its burst address by at least two cycles.

3.5  Wavefront and previous row
------------------------------------------------------------------------------

Replay writes rows in stream order, so a lane can start row r+1 only when replay
reaches it, one row time after row r. The lanes run ``W/LANES`` pixels apart, a
quarter row with four lanes. Each lane takes the row above from the previous-row
memory, which holds, at every position, the last row written there. A lane reads
the word above it after the lane ahead has written it, and writes its finished
word back in place for the lane behind, so one row of storage serves every lane
at any spacing. The top-right neighbor of the last pixel in a row is the first
pixel of the current row (WebP lossless bitstream specification, section 4.1).

The predictor of each lane holds two word buffers that alternate. A word
of the row above is read into one buffer, each finished pixel is written over
the pixel above it, and the previous-row write takes the finished word from that
buffer. The next word is read into the other buffer only after that buffer's
word has been granted its write and its pixels have left the pipeline. Each lane
therefore makes one read and one write per word.

Once every word of its row has been read, a lane reads the first word of its
next row into the free buffer while it finishes the row's last word. The first
pixel of the next row can then be accepted two cycles after the row's last
pixel, as within a row. The lane reads the next row's other words only after
the grant of its row's last write, the first cycle in which the previous-row
memory counts the lane on that row. On the top row and when the next row lies
past the image, the lane reads nothing ahead and asks for the first word after
that grant.

The previous-row memory grants one access a cycle, writes before reads, and
rotates between lanes. A read of word w is granted when the lane on the row
above is on a later row or has written more than w words of its row. A read of
word 0 that follows a granted read of the same row is of the lane's next row.
It is granted when the lane ahead is on the row above that next row and has
written its first word, and is taken as a read of the current row if the lane
moves to its next row first. The read data and its response reach the lane
from registers three cycles after the grant and hold until the next read
returns.

3.6  Lane ports
------------------------------------------------------------------------------

The residual port between the window and each lane is registered at both ends.
The window drives valid, pixel and row end from an output register behind its
lane queue, and the lane answers with a registered ready. The lane raises ready
only when its residual queue has room for one more pixel without counting a pop
of the same cycle. A residual that leaves the window's lane queue in cycle t is
in the output register in t + 1 and at the head of the lane's residual queue in
t + 2, where the first transform can take it. The window reports that its lane
registers, queues and output registers are empty from a register, one cycle
after they empty, and replay starts the next image only after that report.

The color-indexing unit of each lane takes the palette grant and the returned
color into registers at its port. It issues the next lookup in the cycle after
the grant, and a color enters the lane's color queue one cycle after its
response.

No pixel accept reaches the side-row entry queues. The predictor takes its entries into a 2-entry queue of its own, whose
ready is registered without counting a pop of the same cycle, and the
cross-color unit pops its entry from a register in the cycle after the entry's
last pixel and takes no pixel in that cycle.

Each lane ends in a 2-entry output queue that drives the pixel port from
flip-flops. A pixel that leaves the last transform in cycle t is offered to the
pixel output in t + 1, with its row number and start-of-image tag. The row after
the next is kept in a register, so a row end only loads prepared values.

3.7  Pixel output
------------------------------------------------------------------------------

Each lane's beat is assembled in a register of its own (section 4.6), which
also holds the pixel that completes the beat until the beat is taken. The
lane's ready is therefore a flop, and it is low while the beat waits. A
rotating choice among the lanes with complete beats feeds a queue of two beats,
and the port shows the head of the queue. A beat presented on the port stays
unchanged until it is accepted, also during an abort, which drops the second
beat of the queue. DONE is raised one cycle after the accepted beats that end a
row reach the image height.

3.8  Image start
------------------------------------------------------------------------------

Replay decides to start an image when the image's START entry is at its head,
its own pipeline, cache inserts, spills and far copies are done, the cache clear
of rule 6 in section 6 has been issued and has settled, the window has reported
its lane registers empty (section 3.6), the pixel output is idle and no lane is
busy. The new image's state loads one cycle after that decision, and
``image_cfg_valid`` and the window's image start follow one cycle later again.
The head, the width that steps it, the spill base and pitch and the image's
active flag are still loaded at the decision, because the head takes the
image's first entry in the next cycle. Nothing issues in that cycle, as the
head is empty, and far copies of the new image wait for its tag, which changes
with the load.

The busy and quiet flags cross the die, so each leaves a register in its own
unit. A lane's busy register holds the lane's work in a cycle, the residual
taken in that cycle and the lane's active image. An empty lane takes new work
only from a residual, or from a read of the row above while its image is
active, so a low flag means that the lane is empty in the same cycle. The flag
falls two cycles after the pixel output's ``image_done`` at the earliest. The
pixel output reports idle from its image register. Its quiet register also
drops for a pixel taken or an image started in the cycle before, so a high flag
means that no beat is held in the same cycle. Each lane asserts that it holds
no work under a low flag, and that it holds no work and is offered no residual
in the cycle of ``image_cfg_valid``. The pixel output asserts that it holds no
beat under a high quiet flag, and replay that ``image_cfg_valid`` lasts one
cycle.


4  Memories
==============================================================================

4.1  Macros
------------------------------------------------------------------------------

The 14 macros are the platform's single-ported SRAMs, with every pin on one edge
in M4. Their Liberty files are typical only, so timing takes them with a 10%
derate and every figure that rests on them is an estimate.

=================  ====================  =====  ==============  ===========================================
Memory             Macro                 Count  Size (um)       Contents
=================  ====================  =====  ==============  ===========================================
Table pool         ``fakeram7_2048x39``  2      20.33 x 166.6   Bank 0 root tables, bank 1 second-level
                                                                tables, each with 512 entries for entropy
                                                                block rows
Tokens             ``fakeram7_256x34``   2      8.93 x 42.0     Ping-pong token banks
Residual window    ``fakeram7_256x256``  4      33.25 x 84.0    Residual rows, eight pixels a word
Color cache        ``fakeram7_256x32``   4      8.36 x 42.0     1,024 entries, bank = index[1:0]
Previous row       ``fakeram7_256x256``  1      33.25 x 84.0    Predictor-domain pixels of the row above
                                                                each lane
Side rows          ``fakeram_256x128``   1      16.72 x 84.0    Palette and the ring of side beats
=================  ====================  =====  ==============  ===========================================

The macros cover 24,300 um2. Each wrapper returns read data after the edge that
samples the access and holds it until the next access. A read and a write of one
address in one access return the old word, and writes replace whole words.

4.2  Access plan
------------------------------------------------------------------------------

Each macro has one port. Its users are listed below, in order of priority where
several meet.

====================  ==================================================================
Memory                Users of the port
====================  ==================================================================
Pool bank 0           Decoder root read at the first edge of each symbol loop. Group
                      directory reads, then loader writes, at the other edge.
Pool bank 1           Decoder second-level read at the second edge. Group directory
                      reads, then loader writes, at the other edge.
Token banks           Pass 1 writes one bank while pass 2 reads the other. A bank is
                      handed over when it holds 256 tokens or the image's END token.
Residual banks        Replay read, then the word write, then the deferred word write
                      (section 3.4), then the lane read. Replay writes one word in four
                      cycles into the current row's bank.
Color cache banks     Lookup reads and the drain of the pending inserts, one write a
                      bank a cycle. A bank does not drain while a lookup to it is in
                      flight. The clear writes every bank for 256 cycles.
Previous row          Writes, then reads, rotating between lanes. One read and one
                      write per lane every 16 cycles (0.5 of the port).
Side rows             Ring write, palette write, ring read (rotating between
                      fetchers), palette lookup (rotating between lanes)
====================  ==================================================================

Each lane register of the window holds half a word, so every word is read twice
for its lane, once only when the row ends in the low half of its last word. An
uncontended lane port supplies 0.8 pixels a cycle, four pixels for every five
cycles, against the lane's 0.5.

4.3  Table pool
------------------------------------------------------------------------------

The pool is split as follows.

=======  ==============  ==============================================================
Bank     Addresses       Contents
=======  ==============  ==============================================================
0        0 to 1,535      Root tables of every group
0        1,536 to 2,047  Group directory entries of the even entropy block rows
1        0 to 1,535      Second-level tables
1        1,536 to 2,047  Group directory entries of the odd entropy block rows
=======  ==============  ==============================================================

The software-path table limit is therefore 1,536 root entries in bank 0 and
1,536 second-level entries in bank 1. An image whose IMAGE record asks for more
in either bank takes the software path, and an image at exactly 1,536 in both
banks is decoded. The 512 reserved entries of each bank hold one entropy block
row of a 2,048-pixel image at 4-pixel blocks, so the two banks together hold
the row that pass 1 is decoding and the next one. Entropy row r is written into
bank r mod 2 only when r is at most the current block row plus 1, or after the
image's last symbol is decoded.

The decoder converts each table entry from the loader's form (section 5.3) as it
writes it, so that the symbol loop tests the link flag and the class as single
bits. Writes at addresses 1,536 and above hold directory entries and are stored
as received. A stored leaf is laid out as follows.

===========  ==========================================================
Bits         Field
===========  ==========================================================
``[38]``     0, no link
``[37]``     Class 2 (cache)
``[36]``     Class 1 (prefix)
``[35]``     Class 0 (value)
``[34:31]``  Bits to consume
``[30:26]``  Extra-bit count
``[25:20]``  Total shift
``[19:0]``   Value
===========  ==========================================================

A link is stored with ``[38]`` set, ``[37:27]`` zero, its second-level mask in
``[26:20]`` and the rest as received, so its bank-1 address stays in
``[10:0]``. An invalid entry (kind 2 or 3) is stored as zero. A stored entry
with none of ``[37:35]`` set, which includes every link, is an invalid code when
the loop takes it as the symbol's entry.

4.4  Residual window
------------------------------------------------------------------------------

Row r is kept in bank r mod 4. A word holds eight pixels, and a row takes
``ceil(Wc / 8)`` words, where ``Wc`` is the coded width. Each row starts on a
word boundary, and a bank holds a ring of

    ``rows_per_bank = floor(256 / ceil(Wc / 8))``

rows in ``rows_per_bank * ceil(Wc / 8)`` words, so the window holds
``R = 4 * rows_per_bank`` rows. A 2,048-wide image keeps one row per bank, a
100-wide image keeps 19 and a 16-wide image keeps 128. Row r takes slot
(r div 4) mod ``rows_per_bank`` of its bank, and pixel x of the row is pixel
x mod 8 of word x div 8 in that slot, at bits ``[32i+31:32i]`` for pixel i.

Replay starts a row in bank b only while at most ``rows_per_bank`` rows of that
bank are unread, and a lane frees a row when it reads the row's last word. A row
started with ``rows_per_bank`` rows unread overwrites the oldest of them word by
word behind its lane (section 3.4).

4.5  Side rows
------------------------------------------------------------------------------

The side-row macro holds 128-bit words laid out as below.

===========  ==========================================================================
Words        Contents
===========  ==========================================================================
0 to 63      Palette, four colors a word, color i in word i div 4 at bits
             ``[32(i mod 4)+31:32(i mod 4)]``
64 to 191    Ring of side beats, 16 beats for each of the 8 fetchers, beat slot s of
             fetcher f at word 64 + 16f + s
192 to 255   Unused
===========  ==========================================================================

Eight fetchers read the side images from the shared buffer. Fetcher f serves
lane f mod 4, with predictor entries for f below 4 and cross-color entries for
the others. Each fetches the block row of every row of its lane, in bursts of at
most 4 beats that never cross a 4 KB boundary. On an image without a palette
every side beat is parked in the fetcher's ring and moved to a 2-beat register
queue of the fetcher when the queue has room. A fetcher in ring mode issues a
read only when its ring has room for a whole 4-beat burst, unless the end of the
block row or of the 4 KB page is nearer. On a palette image the palette
lookups need the port, so side beats go straight to the register queues and
the ring is not used.

Palette entries arrive in increasing index order through a queue of two
entries, whose ready to the table loader is a flop. Each write stores the word
assembled so far. A write at index 0 starts a new palette and waits while an
earlier palette is pending. The pending palette is released when an image with
a palette finishes, or by an abort. The palette write is held off in every cycle
in which a side beat arrives on an image without a palette, because that beat
must be written to the ring at once.

A palette lookup is granted only once the image that the side rows are working
on owns the palette and every entry below its palette size has been written.
A palette can start (its write at index 0) before or after its image starts in
the side rows. A palette that starts first is held as unclaimed and is taken by
the next palette image to start, and a palette image that starts first waits
for the next palette. An abort clears both. Because the next palette cannot
start before the current image finishes, the entries written since the last
index 0 belong to the image that owns the palette. A lookup therefore waits
for the whole palette, even when its own entry is already written, and the
image's pixels cannot leave before its PALETTE record has been read. Pass 1
rejects a PALETTE record whose count differs from the palette size (error 7,
section 5.2), so a granted palette always holds every entry its image can
index. Only a palette image that has no PALETTE record leaves its lookups
waiting, until an ABORT.

The table loader numbers the entries itself, from 0 at the first word of each
PALETTE record. The number restarts as that word enters the two-color stage,
not at the record header, because the next image's PALETTE header can be
taken while the last palette's words still wait there for the side rows.

The image settings, the abort, the side beats and the palette entries come
from units across the die, so the side rows register them on arrival. The side
rows therefore start an image one cycle after ``image_cfg_valid``, flush their
fetchers, ring and queues one cycle into an abort, and take each side beat one
cycle after the master passes it on. Only the read request sees the abort at
once, so that no side read is requested once the abort has reached the core. A
fetcher's read request is made only while no earlier one is offered to the
master, which takes one request every two cycles from each read client.

4.6  Register buffers
------------------------------------------------------------------------------

The buffers that pass 1, pass 2, the lanes, the pixel output and the master
keep in flip-flops are listed below. Their depths set the stalls that the
testbench must reach.

===============================  ===========================  =====================================
Buffer                           Depth                        Rule
===============================  ===========================  =====================================
Replay history                   18 pixels                    History copies (section 3.4)
Far buffer                       64 pixels, even and odd      Only wanted pixels are kept
                                 halves
Spill queue                      8 beats                      AW raised when every beat of its
                                                              burst is queued
Cache insert queue               16 entries, two              An inserting pixel issues only while
                                 interleaved halves           outstanding inserts and queued
                                                              entries stay below 16. The queued
                                                              entries are taken as the cache's
                                                              count of the previous cycle plus the
                                                              inserts sent in it
Pending cache inserts            4 per bank, plus one         The hash pipeline holds for a cycle when
                                 register for index 0         a bank has fewer free entries than the
                                                              inserts that reach it in the next cycle
Window lane register             4 pixels                     Each word read in two halves
Window lane queue                4 pixels                     Per lane
Window lane output register      1 pixel                      Per lane, drives the lane port
Lane residual queue              4 pixels                     Per lane, ready registered without
                                                              counting a pop of the same cycle
Lane output queue                2 pixels                     Per lane, with row tags. The low
                                                              two row bits, the lane number, are
                                                              not stored
Predictor word buffers           2 words of 8 pixels          Per lane
Predictor output queue           2 pixels                     Per lane
Predictor entry queue            2 entries                    Per lane, ready registered without
                                                              counting a pop of the same cycle
Pixel assembly                   4 pixels                     Per lane, ready low while a
                                                              complete beat waits
Pixel output queue               2 beats                      An abort drops the second beat
Side register queues             2 beats                      Per fetcher
Side read tags                   8 bursts                     Side bursts in flight
Side palette queue               2 entries                    Ready to the table loader from a
                                                              flop
Stream skid buffers              2 words                      Per input stream, ready from a flop
Pool write queue                 2 entries                    Tables offered and a row marked
                                                              held only once written. A record
                                                              header waits for the queue to empty
Palette word register            1 word                       Ahead of the two-color stage
Master request queues            2 requests or beats          Per channel (AW, W, AR). The port
                                                              shows the head, and the port's
                                                              ready moves only the queue flags
Master read requests             1 request                    Per read client, ready from a flop
===============================  ===========================  =====================================

The window keeps no separate write-hold register. A completed word is written
from its assembly register, and only pixel 0 is kept aside when slot 1 has
already started the next word in the cycle of the write. The flag that selects
the kept pixel is held in four flops (``gen_bank[b].hold_split``), one for each
residual bank, and each drives only its own bank's data pins. The copies carry
the ``keep`` attribute, because synthesis would otherwise merge them into one
flop whose load spans all four macros.


5  Formats
==============================================================================

5.1  Tokens
------------------------------------------------------------------------------

A token is two bits of kind in ``[33:32]`` and 32 bits of payload.

====  =========  ===============================================================
Kind  Name       Payload
====  =========  ===============================================================
0     LITERAL    ``[31:0]`` ARGB (A ``[31:24]``, R ``[23:16]``, G ``[15:8]``,
                 B ``[7:0]``)
1     COPY       ``[31:20]`` length - 1 (length 1 to 4,096), ``[19:0]`` distance
                 in pixels after the distance map (1 to 1,048,575)
2     CACHE      ``[9:0]`` color-cache index
3     CONTROL    ``[31:28]`` subtype, fields below
====  =========  ===============================================================

Each image begins with the control tokens below, in this order, and ends with
END after its last pixel token.

=======  ==============  ===========================================================
Subtype  Name            Fields
=======  ==============  ===========================================================
0        SIZE            ``[11:0]`` width - 1, ``[25:12]`` height - 1
1        FORMAT          ``[11:0]`` coded width - 1, ``[15:12]`` cache bits,
                         ``[18:16]`` transform count, ``[26:19]`` transform types,
                         slot 0 in ``[20:19]``
2        BLOCKS          ``[3:0]`` predictor bits, ``[7:4]`` cross-color bits,
                         ``[9:8]`` bundle bits, ``[18:10]`` palette size
3        PREDICTOR_BASE  ``[27:0]`` predictor image byte address / 16
4        CROSS_BASE      ``[27:0]`` cross-color image byte address / 16
5        SPILL_BASE      ``[27:0]`` ``SPILL_BASE`` / 16 of the image's START
6        SPILL_PITCH     ``[15:0]`` ``SPILL_PITCH`` / 16 of the image's START
15       END             End of image
=======  ==============  ===========================================================

5.2  Table-stream records
------------------------------------------------------------------------------

The table stream carries 64-bit words. Every record starts with a header word
whose type is in ``[63:60]``, and the last word of an image carries
``pt_tlast``. The records of one image come in this order: IMAGE, any number of
TABLE records, PALETTE when the image has one, and then the ENTROPY_ROW records
in block-row order (none when the entropy block bits are 0). A software-path
image has the IMAGE record only. The pool keeps its entries from image to
image, so an image can use entries that earlier TABLE records wrote. Pass 1 is
the only consumer of this stream.
The predictor and cross-color images are read by the lanes from the shared
buffer, so that the two passes never wait on one stream.

The record types are listed below.

====  ===========  ==================================================================
Type  Record       Header fields and the words that follow
====  ===========  ==================================================================
1     IMAGE        ``[11:0]`` width - 1, ``[13:12]`` zero (else software path),
                   ``[27:14]`` height - 1, ``[31:28]`` color cache bits (0 none,
                   1 to 11), ``[34:32]`` transform count (0 to 4), ``[42:35]``
                   transform types in bitstream order, 2 bits each, slot 0 in
                   ``[36:35]``, slots past the transform count ignored,
                   ``[46:43]`` predictor block bits (2 to 9), ``[50:47]``
                   cross-color block bits, ``[52:51]`` bundle bits (0 to 3),
                   ``[53]`` width over 2,048 (``[11:0]`` is then ignored).
                   Three words follow.
                   Word 1: ``[8:0]`` palette size (0 none, 1 to 256), ``[20:9]``
                   root entries (bank 0), ``[32:21]`` second-level entries (bank 1),
                   ``[36:33]`` entropy block bits (0 single group, else 2 to 9),
                   ``[48:37]`` entropy image width in blocks.
                   Word 2: ``[31:0]`` predictor image base, ``[63:32]`` cross-color
                   image base (byte addresses, 16-byte aligned).
                   Word 3: ``[30:0]`` group directory entry of the single group,
                   used when the entropy block bits are 0.
2     TABLE        ``[59]`` bank, ``[58:48]`` start address, ``[43:32]`` entry count
                   (1 to 1,536). Count words follow, each with an entry in
                   ``[38:0]``.
3     PALETTE      ``[40:32]`` entry count (1 to 256), equal to the palette size
                   of the IMAGE record. ``ceil(count / 2)`` words follow, the
                   first color in ``[31:0]`` and the second in ``[63:32]``, as
                   final ARGB colors.
4     ENTROPY_ROW  ``[13:0]`` block row index, ``[43:32]`` entry count (1 to 512).
                   Count words follow, each with a group directory entry in
                   ``[30:0]``.
====  ===========  ==================================================================

Bits not named above are zero. A record that breaks these rules is a bad record
(error 7, section 8.2). That covers:

- a first record other than IMAGE, or ``pt_tlast`` on the IMAGE header or on
  its first two words,
- an unknown record type,
- ``pt_tlast`` inside a TABLE, PALETTE or ENTROPY_ROW record,
- a TABLE record with count 0 or one that writes beyond address 1,535 of its
  bank,
- a PALETTE record with count 0 or over 256, or with a count other than the
  palette size of its IMAGE record (a PALETTE record on an image without a
  palette among them),
- an ENTROPY_ROW record out of order, with count 0 or over 512,
- a table stream that ends while the decoder still needs an entropy row.

Cache bits from 12 to 15 are outside the format. They are not checked, and
their result is undefined. A palette image without a PALETTE record is not
checked either: its lookups wait until an ABORT (section 4.5).

5.3  Pool entries
------------------------------------------------------------------------------

A pool entry is 39 bits as sent in a TABLE record. Its kind in ``[38:37]``
selects the layout.

======  ==============  =================================================================
Kind    Name            Fields
======  ==============  =================================================================
0       Leaf            ``[36:33]`` bits to consume (0 to 15, the whole code length in a
                        second-level leaf), ``[32:31]`` class, ``[30:26]`` extra-bit
                        count (0 to 18, class 1), ``[19:0]`` value
1       Link            ``[36:33]`` root bits, ``[32:30]`` second-level bits (1 to 7),
                        ``[10:0]`` bank-1 address of the second-level table. Root
                        tables only.
2, 3    Invalid         No code. Reaching one is an invalid code (error 1).
======  ==============  =================================================================

The loader replaces bits ``[25:20]`` of a leaf with its total shift and bits
``[26:20]`` of a link with its second-level mask, so those bits are ignored on
input. A leaf's class sets the meaning of its value.

=====  ==========  =====================================================================
Class  Name        Value
=====  ==========  =====================================================================
0      Value       The symbol in ``[7:0]``
1      Prefix      The base, so that the result is the base plus the next extra bits,
                   read LSB first. The largest legal base is 786,433.
2      Cache       The color-cache index in ``[9:0]``
3      Reserved    Stored as invalid
=====  ==========  =====================================================================

In the green code, symbols 0 to 255 are class 0, the length prefixes 256 to 279
are class 1 and the cache symbols are class 2. Every distance symbol is class 1,
with the distance code (1 to 1,048,576) as its result. A red, blue or alpha leaf
of a class other than 0, a distance leaf of a class other than 1, a green leaf
of class 3 and a link found in bank 1 are each an invalid code.

The window is the next unread bits, LSB first. The root index is
``window & ((1 << root_bits) - 1)`` and the second-level index is
``(window >> root_bits) & ((1 << second_bits) - 1)``. The decoder takes
``root_bits`` from the group directory entry, so a link's root-bit field must
equal it.

5.4  Group directory entries
------------------------------------------------------------------------------

A group directory entry is 31 bits and names the five root tables of one
prefix-code group.

===========  ==========================================================
Bits         Field
===========  ==========================================================
``[10:0]``   Bank-0 address of the group's first root table (green)
``[14:11]``  Root bits of the green code (0 to 8)
``[18:15]``  Root bits of the red code
``[22:19]``  Root bits of the blue code
``[26:23]``  Root bits of the alpha code
``[30:27]``  Root bits of the distance code
===========  ==========================================================

The five root tables lie one after another in that order, so the red table
starts at the base plus ``2^green_bits``, and so on. A code with a single
symbol has 0 root bits and one leaf that consumes 0 bits.

5.5  Bit stream
------------------------------------------------------------------------------

Bit i of word k on ``bs_tdata`` is bit 64k+i of the image's entropy-coded
main-image data, which starts with the first bit after its prefix codes. Bits
are read LSB first, as the WebP lossless bitstream specification reads them.
``bs_tkeep`` marks the bytes present and is all ones except, at most, on the
word that carries ``bs_tlast``. Words left after the image's last pixel are
drained to ``bs_tlast`` without an error.

5.6  Pixel beats
------------------------------------------------------------------------------

A pixel beat holds four consecutive pixels of one row from one lane, pixel i
in ``px_tdata[32i+31:32i]`` and the leftmost first, each as A, R, G, B from the
top byte down. The sideband is as follows.

==============  ==================================================================
Signal          Meaning
==============  ==================================================================
``px_tkeep``    Four bits per pixel present. All ones except on a row's partial
                last beat, where the low ``4 * n`` bits are set for n pixels.
``px_tid``      Lane, equal to the row number mod ``LANES``
``px_tuser``    ``[13:0]`` row number, ``[14]`` start of image, set on the first
                beat of row 0 only
``px_tlast``    Last beat of a row
==============  ==================================================================

A row of width W takes ``ceil(W / 4)`` beats. The beats of one lane come in row
order and, within a row, from left to right. Beats of different lanes
interleave in any order.

5.7  Shared-buffer layout
------------------------------------------------------------------------------

The predictor and cross-color images are written by the parser. Each holds one
ARGB word per block, row by row, and block row j starts at ``base + j * pitch``
with ``pitch = ceil(blocks_per_row * 4 / 16) * 16`` bytes. Here
``blocks_per_row = ceil(slot_width / 2^bits)`` and ``slot_width`` is the width
at that transform's place in the chain (the coded width for a transform read
after color-indexing). Block j of a row is at byte offset 4j, little-endian
within the beat. The predictor mode is taken from the low four bits of green and
the cross-color elements from the low 24 bits.

Residual row r is spilled in coded width, four pixels a beat, at
``SPILL_BASE + r * SPILL_PITCH``. ``SPILL_PITCH`` must be at least
``ceil(Wc / 4) * 16`` bytes, and the spill region must overlap neither the side
images nor another engine's region.


6  Ordering rules
==============================================================================

The rules below are where the units meet. The design review names the case or
run that covers each rule that came from the review.

1.  Backpressure runs from ``px_tready`` to the lanes, from the lanes to the
    window, from the window to replay, from replay to the token buffer and from
    pass 1 to ``bs_tready`` and ``pt_tready``. Replay never overwrites a
    residual that its lane has not yet read (section 4.4).

2.  An image fits when its height is at most ``R`` rows (section 4.4). Every
    copy of a fitting image is near, and its rows are never spilled or read
    back. In an image that does not fit, a copy is near when its distance is at
    most ``(R - 1) * Wc`` pixels. A copy that ends in the row where it starts
    is also near up to ``(R - 1) * Wc + x`` pixels, where ``x`` is the column
    of its first pixel. Every source pixel of a near copy then lies at most
    ``R - 1`` rows above its destination, so it is never in the row slot that
    replay is overwriting. Any longer copy is far, and every row is spilled. The
    limit and the spill decision are set at image start from ``Wc`` and the
    height.

3.  A read is issued on the shared-buffer master only when buffer space for
    every beat of it is reserved. A far read asks for no more beats than the
    far buffer has room for, counting the pixels held and those already
    requested against its 64 pixels, and at most 4 far bursts are outstanding.
    A side read is reserved against its fetcher's ring or register queue.
    ``m_axi_rready`` therefore never depends on replay or a lane, and far-copy
    data can never block side-row data.

4.  A far-copy read is issued only after every spill write covering its source
    has its write response.

5.  Every residual pixel is inserted into the color cache in stream order, at
    index ``(pixel * 0x1e35a7bd) >> (32 - cache_bits)``. A lookup is issued
    only after every earlier insert has reached the pending buffers, and it
    sees the pending inserts, including one merged in the same cycle. A pending
    insert to an index that is already pending replaces it. A cache-token pixel
    is inserted again only when it reads 0x00000000 from a nonzero index, and
    then at index 0, because any other hit already sits at its own hash.

6.  Before an image that uses the color cache, the pending inserts and the
    insert queue are discarded and all 1,024 entries are cleared to zero, one
    word of each bank a cycle for 256 cycles (WebP lossless bitstream
    specification, section 5.2.3). The clear starts as soon as the previous
    image has left replay, so it overlaps the lanes' work on that image.
    Literal and copy pixels of the new image may issue during the clear, and
    lookups wait until it ends.

7.  A lane reads a word of the previous-row memory only after the lane on the
    row above has written it there, and overwrites the word only after its own
    read of it (section 3.5). The top-right neighbor of a word's last pixel lies
    in the next word, so that word is read first.

8.  At an image boundary, pass 1 may start the next image's tables once its own
    pass is done. A palette that starts at index 0 waits while an earlier
    palette is pending (section 4.5).

9.  Replay fills every pixel slot across token and row boundaries, except in
    the cases of section 3.4.

10. A START or ABORT written while the ``hclk`` half of the handshake is held
    clear gets an ERROR response and is not taken (section 7.2).

11. An abort drains only the input streams whose ``tlast`` of the latest
    started image has not been accepted. An abort with no image open drains
    nothing (section 8.1).

12. A palette lookup never precedes the write of its entry for its own image.
    The side rows grant lookups only once every entry of the current image's
    palette is written, and by rule 8 the next image's palette cannot start
    before the current image finishes (section 4.5).


7  Clocks, resets and modes
==============================================================================

7.1  Clocks
------------------------------------------------------------------------------

The clocks are listed below.

========  =========  ===========  ============================================================
Clock     Frequency  Period (ns)  Domain
========  =========  ===========  ============================================================
``clk``   1.067 GHz  0.937        Core, every stream and the shared-buffer master. One-sixth
                                  of the HBM3 pin rate of the memory fabric.
``hclk``  400 MHz    2.5          AHB-Lite slave, registers and ``irq``
========  =========  ===========  ============================================================

The two clocks are asynchronous. In scan shift both run at 100 MHz.

7.2  Resets
------------------------------------------------------------------------------

Each domain has its own reset. ``rst_n`` is the core domain's reset and the
ARESETn of every AXI4 and AXI4-Stream link of the engine, so the stream sources,
the pixel writer and the shared buffer's port are reset with it. It is asserted
asynchronously and released through two-stage reset synchronizers, one for each
unit and each lane and one more for the master's port gates, so that no reset
net spans the die. Units may therefore leave reset up to one ``clk`` edge apart,
which the testbench was run with for each synchronizer alone. The register file
sees the core reset through a synchronizer of the same kind in ``hclk``
(``u_cdc.u_core_reset_sync``), so it is asserted there as soon as ``rst_n``
falls.
``ahb_hresetn`` is the AHB-Lite HRESETn, synchronous to ``hclk``, and the slave
uses it directly as a synchronous reset. Every other register takes its domain's
reset synchronously, because the platform's scan flip-flops have no asynchronous
reset, and datapath registers that are always written before use have none.
Each domain's reset is also synchronized into the other domain, where it holds
that domain's half of every handshake clear. SRAM contents survive both resets.

A reset of ``rst_n`` alone has these effects:

- Every ``clk`` register that has a reset is cleared, and open images and every
  START already sent to the core are lost without DONE, ERROR, SOFTWARE or
  ABORTED. An event raised in the core in the last two ``clk`` cycles before
  ``rst_n`` falls can be lost as well.
- ``px_tvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``,
  ``m_axi_bready`` and ``m_axi_rready`` are gated with the synchronized core
  reset, which follows ``rst_n`` low at once, so they fall with ``rst_n``. The
  two master readies are gated because the master's gated clock needs a few
  edges to reach its reset. ``bs_tready`` and ``pt_tready`` leave flops with a
  synchronous reset and fall at the first ``clk`` edge after ``rst_n`` falls.
  Every one of these ports stays low until the synchronized reset ends, two or
  three ``clk`` edges after ``rst_n`` rises.
- The registers keep their values and stay readable. ``STATUS.CORE_RESET``
  reads 1 while the core reset, synchronized into ``hclk``, holds the ``hclk``
  half of the handshakes clear. ``START_PENDING``, ``BUSY`` and ``ABORTING``
  read 0 then.
- A START or ABORT written while ``STATUS.CORE_RESET`` is 1 gets an ERROR
  response and is not taken. Other accesses complete as usual. The fall of
  ``rst_n`` sets ``STATUS.CORE_RESET`` without waiting for an ``hclk`` edge, so
  a START or ABORT whose response is registered at an ``hclk`` edge after the
  fall gets ERROR. Only an edge within the fall's delay through the
  synchronizer can still give OKAY, and the START is then lost.

A reset of ``ahb_hresetn`` alone has these effects:

- The registers take their reset values, ``irq`` falls and ``ahb_hreadyout`` is
  high. A transfer in the first ``hclk`` cycle after the release is accepted.
  Events not yet set in ``IRQ_STATUS`` when ``ahb_hresetn`` falls are lost, for
  example the DONE of an image whose last beat was accepted just before.
- The ``clk`` half of every handshake is held clear, and the core aborts every
  started image as for a written ABORT (section 8.1) and discards a START not
  yet taken. This abort sets no bit of ``IRQ_STATUS``, also for errors met
  while it drains, and does not count in ``IMAGE_COUNT``. ``STATUS.ABORTING``
  reads 1 until it ends. On an idle engine it drains nothing.
- A START written just before ``ahb_hresetn`` falls may be dropped, leaving its
  words in the streams for the next START, or taken and then drained silently.
  Both outcomes are allowed.
- No ``clk`` port is reset, so the links keep their framing. A START written
  during the abort is held pending and taken when it ends.

When both resets are asserted, the core and the registers are reset together.
If ``rst_n`` rises first, or less than three ``clk`` cycles after
``ahb_hresetn``, the core sees ``ahb_hresetn`` alone and runs the abort of an
idle engine. ``STATUS.ABORTING`` can then read 1 for a few cycles after both
releases, and a START written then is held pending. Otherwise no abort is left
to run, and after both releases the engine is as after power-up.

7.3  Minimum reset lengths
------------------------------------------------------------------------------

Each reset's minimum length covers its own synchronizer, three cycles of the
other clock, within which a two-stage synchronizer sees the reset at any phase,
and the longest pipeline that the reset must clear. ``rst_n`` reaches ``hclk``
through a synchronizer that asserts at once, so for it the three ``hclk``
cycles are margin. For both resets that
pipeline is the handshake back into the reset domain. A request or acknowledge
raised in the other domain before the reset is cleared there at the next edge,
and its stale level then needs up to three cycles to leave the synchronizer into
the reset domain, which must still be in reset. The unit clock gates are
enabled by the reset and clear their units at the second ``clk`` edge, which is
shorter and runs alongside.

The terms for ``rst_n`` are listed below.

======================================================  ===========  =========
Term                                                    Cycles       ns
======================================================  ===========  =========
Core reset synchronizer                                 2 ``clk``    1.87
Three cycles of ``hclk``                                3 ``hclk``   7.50
``hclk`` half cleared                                   1 ``hclk``   2.50
Stale request leaving the ``clk`` synchronizer          3 ``clk``    2.81
Sum                                                                  14.69
Minimum length                                          16 ``clk``   14.99
======================================================  ===========  =========

The terms for ``ahb_hresetn`` are listed below.

======================================================  ===========  =========
Term                                                    Cycles       ns
======================================================  ===========  =========
Synchronous reset taken                                 1 ``hclk``   2.50
Seen in ``clk``                                         3 ``clk``    2.81
``clk`` half cleared                                    1 ``clk``    0.94
Stale acknowledge leaving the ``hclk`` synchronizer     3 ``hclk``   7.50
Sum                                                                  13.75
Minimum length                                          6 ``hclk``   15.00
======================================================  ===========  =========

These lengths hold in the functional mode. The testbench applies both at these
minimum lengths in its ``resets`` and ``reset_sweep`` runs (section 16).
Shorter resets were not run at the top level.

7.4  Crossings
------------------------------------------------------------------------------

Crossings between ``hclk`` and ``clk`` take three forms only. Commands and
events use four-phase handshakes through two-flop synchronizers, and the
receiver acts on the rise of the synchronized request. START and ABORT cross
one at a time in the order written, and a write with both bits sends the ABORT
first. An ABORT written while an earlier one still waits is merged with it
and moves behind any START written since.
Events are gathered on the core side while a handshake is open, with their
kinds ORed, their image counts added and the latest error code and software
reasons kept, and cross as one word, so no event is lost outside the resets
of section 7.2. ``SPILL_BASE`` and
``SPILL_PITCH`` are copied into hold registers when a START is accepted and held
while its request is open, and the core samples them with the synchronized
request. The level bits ``STATUS.BUSY``, ``STATUS.ABORTING`` and
``STATUS.START_PENDING`` pass through two-flop synchronizers of their own.

7.5  Modes and scan
------------------------------------------------------------------------------

The block has two modes, which are listed below.

=========  ===========  =============  ==========================================================
Mode       ``scan_en``  ``scan_mode``  Clocks and conditions
=========  ===========  =============  ==========================================================
``func``   0            0              ``clk`` 0.937 ns, ``hclk`` 2.5 ns
``shift``  1            1              Both clocks 10 ns. Reset synchronizers bypassed, every
                                       clock gate enabled through its test input.
=========  ===========  =============  ==========================================================

Chains do not mix clocks. There are 17 chains, 16 on ``clk`` and chain 16 on
``hclk``, stitched by location. Synchronizer and reset-synchronizer flip-flops
stay out of the chains.

``scan_en`` drives the SE pin of every scan flip-flop and the test input of
every unit clock gate, 31,440 pins in run 013's placement. It is distributed by
a buffer tree that the clock stage builds from the pins' locations, after the
electrical repair and before the clock trees, in place of the chain of buffers
that the electrical repair grows on a net of that size. The tree is built from
the leaves up.

- The SE pins are cut at the median across the wider side of their extent
  into leaf clusters of at most 16 pins. A cluster wider than 20 um in
  half-perimeter is halved again. Each cluster is driven by a leaf buffer at
  its centroid.
- The leaf buffers are cut the same way into regions of at most four, each
  driven by a region buffer at their centroid, and so on up, until at most
  four region buffers remain.
- A trunk buffer at their centroid drives them, and a port buffer beside the
  ``scan_en`` pin drives the trunk.
- A connection longer than 45 um gets repeaters at most 45 um apart.

The levels of the tree that run 015 built on run 013's placement are listed
below, with their largest fanout and the largest transition at their loads at
SS, on placement parasitics and on global routes, after the shift pass of the
clock stage.

=================  ========  =======  ======  ===============  ===============
Level              Cell      Buffers  Fanout  Placement (ps)   Global (ps)
=================  ========  =======  ======  ===============  ===============
Port buffer        BUFx16f   1        1       24               23
Repeaters          BUFx12f   53       1       38               62
Trunk              BUFx16f   1        2       28               30
Regions, 5 levels  BUFx16f   682      4       65               112
Leaf clusters      BUFx12f   2,046    16      38               49
=================  ========  =======  ======  ===============  ===============

One region net exceeds 100 ps on global routes. The centroid of its loads
falls on residual bank 3's macro, so its buffer is placed at the macro's west
edge and its wires cross the macro to the loads on the east side. The other
region nets stay under 70 ps. The electrical repair of the route stage handles
such a net like any other.

A leaf cluster carries about 17 fF of SE pins (1.05 fF each at SS) and a few
femtofarads of wire, so its transition is set by the leaf buffer and stays well
under the 75 ps limit of B0 (section 15). Clusters of 32 pins read up to 111 ps
on global routes in run 015, where the resistance of the lower layers comes
into play. With four loads of at most 45 um each, a region buffer's wire holds
up to 180 um, 31 fF in the platform's wire model. The 45 um reach keeps the
wire's own delay near 6 ps (0.5 x 32 ohm/um x 0.173 fF/um x (45 um)^2).

In ``shift`` the test sets ``scan_en`` 4 ns after the mean clock arrival, and it
must settle before the next 10 ns edge, so the tree has about 5.8 ns at SS.
Hold at FF needs only the latest register's clock offset from the mean arrival
(about 70 ps) plus the 5 ps uncertainty. The tree's longest path from the port
is 0.86 ns at SS on global routes, and the path of the worst hold check 0.38 ns
at FF. On run 013's clock-tree database it gave +4,723.9 ps of setup at SS and
+296.3 ps of hold at FF on placement parasitics, and +4,660.1 ps and +304.7 ps
on global routes (run 015). Its 2,783 buffers take about 770 um2.

8  Abort and errors
==============================================================================

8.1  Abort
------------------------------------------------------------------------------

An abort is written as ``COMMAND.ABORT``. It covers every image that pass 1 has
taken and that has not ended, which is at most two (one in pass 2 and the lanes,
and one in pass 1). An image is open from the cycle pass 1 takes it until its
DONE or SOFTWARE event or the end of the abort. A START that reaches pass 1 in
the cycle the abort starts is taken and then drained by the abort. A START still
pending when the ABORT is written is cancelled. The abort then runs these steps:

1. Every unit stops issuing new work. No new token, read or write burst starts.
2. What the links owe is completed. An address already presented is held until
   it is accepted, every W beat owed for an accepted write address is sent with
   its strobes low, every R beat of an issued read is accepted and dropped and
   every write response is accepted. A pixel beat already presented is held
   until accepted, and no further beat of a covered image is sent, so that
   image's last row can end without ``px_tlast``. The lanes accept and drop the
   residuals still in the window.
3. For each input stream, the words of the latest started image are read and
   dropped up to and including its ``tlast``, unless that ``tlast`` has already
   been accepted. A stream whose ``tlast`` has passed is left alone, so the next
   image's data stays in it. With no image open, nothing is drained.
4. The core control checks the units' quiet flags of the abort's third cycle.
   The flags are registered before they are combined, so the check is made in
   the fifth cycle at the earliest. The lanes and the pixel output form their
   flags in registers of their own (section 3.8), which can report quiet a
   cycle later than the state they cover but never earlier. When every unit is
   quiet, ``BUSY`` and ``ABORTING`` fall, ``ABORTED`` is set and
   ``IMAGE_COUNT`` counts each covered image once.

Each consumer of the abort has its own copy of the core control's abort
register. The color cache, the window and the lanes take it through a local
register and so clear one cycle after it rises, and the cache and window keep
clearing for one cycle after it falls. Requests that leave a lane (palette and
previous-row reads and writes) still drop in the abort's first cycle.

An ABORT written while an abort or an error drain runs joins it, and ``ABORTED``
is set when it ends. An ABORT with no image open ends as soon as the units
report quiet. A pending palette is released by every abort. The spill region
holds undefined data after an abort.

8.2  Errors
------------------------------------------------------------------------------

A unit that finds an error reports its code to the core control, which starts
the abort steps of section 8.1 itself. When every unit is quiet, ``ERROR`` is
set, ``ERROR_CODE`` holds the code of the first error found in the drain, and
``IMAGE_COUNT`` counts each covered image once. When two units report in one
cycle, pass 1 is taken before pass 2 and pass 2 before the lanes. An AXI error
met while a written abort drains is reported as well, so one drain can set
``ERROR`` and ``ABORTED`` together. A START pending during an error drain stays
pending. The codes are listed below.

====  =====================  ===========  ==================================================
Code  Error                  Found by     Condition
====  =====================  ===========  ==================================================
1     Invalid code           Pass 1       The bit window reaches an invalid pool entry or a
                                          leaf of the wrong class (section 5.3)
2     Copy before start      Pass 1       Copy distance greater than the pixels decoded so
                                          far
3     Copy past end          Pass 1       Copy length greater than the pixels left
4     Truncated stream       Pass 1       A symbol's code and extra bits reach past the
                                          last present bit of ``bs_``. An invalid entry
                                          found at the same symbol is reported as code 1.
5     AXI read error         Pass 2 or    An R beat with SLVERR or DECERR, response in
                             the lanes    ``ERROR_CODE[5:4]``
6     AXI write error        Pass 2       A write response with SLVERR or DECERR, response
                                          in ``ERROR_CODE[5:4]``
7     Bad record             Pass 1       A table-stream record that breaks section 5.2
====  =====================  ===========  ==================================================

Pixels sent before the error stay sent.


9  Software path
==============================================================================

Pass 1 checks the IMAGE record for the three software-path kinds: a width over
2,048 (``[53]`` set or ``[13:12]`` not zero), tables over the pool limit (more
than 1,536 root entries or more than 1,536 second-level entries) and an 11-bit
color cache. It then drains both streams of the image to their ``tlast``,
writes no token and no pixel for it, sets ``SOFTWARE`` with every reason that
applies in ``SOFTWARE_REASON`` and counts the image in ``IMAGE_COUNT``. A
software-path image can be reported before the image ahead of it, which may
still be in pass 2.


10  Throughput
==============================================================================

The rates are these. Pass 1 decodes a symbol every two cycles (533 million a
second). Pass 2 reconstructs half a pixel a cycle per lane, or 2.13 billion
pixels a second with four lanes, and one pixel a cycle in all (1.067 billion a
second) on palette images, where the side-row port is read once per pixel.

The sustained workload run of the testbench (``test=workload``) plays the cases
``wl_symbols``, ``wl_symbols_cache``, ``wl_lanes`` and ``wl_palette``. The input
streams are always valid, ``px_tready`` is always high and the shared-buffer
model answers every read and write after 32 cycles. A case with a palette is
timed for the palette figure, a case with at least two symbols a pixel for the
symbol figure and any other case for the lane figure. The run prints each
figure with two decimals. The figures, their definitions and the values of the
run on the RTL of this version are listed below.

===================================  ================================================  ======  ========
Figure                               Definition and cases                              Limit   Measured
===================================  ================================================  ======  ========
``FIGURE symbol_cycles``             Cycles between ``bs_`` word acceptances, without  2.00    2.00
                                     the share of the first and last row of each
                                     image, divided by the symbols in those words.
                                     ``wl_symbols`` (576 wide) and
                                     ``wl_symbols_cache`` (10-bit cache, 13-bit
                                     codes).
``FIGURE lane_pixel_cycles``         ``LANES`` times the cycles from the first beat    2.00    2.00
                                     of row 1 to the first beat of row H - 2,
                                     divided by ``W * (H - 3)``. ``wl_lanes``,
                                     2,048 x 8, subtract-green and predictor, 93%
                                     copies with lengths 7 to 32 (9 among them),
                                     half from the three rows above and half at
                                     distances 1 to 64 within the row, and 5% far
                                     copies.
``FIGURE palette_pixel_cycles``      The same span without the factor ``LANES``.       1.00    0.87
                                     ``wl_palette``, 1,024 x 8, 256 colors with a
                                     predictor.
===================================  ================================================  ======  ========

Every limit is an upper bound. The measured lane span is 5,123 cycles, nine
below the longest that still gives 2.00. The lanes' row time sets it. Replay
fills at most two slots a cycle, the rate of the lanes, and loses none in the
timed rows of this case, so it starts each row as its lane turns to it and
cannot run ahead. A lane reads the first word of its next row ahead (section
3.5), so its row turns in this case take at most two cycles more than a pixel,
and the few cycles over 5,120 come from these turns and from the start of each
row at its lane.
The same run gives the switching activity for the power check.


11  Floorplan
==============================================================================

The die is a 1.5:1 rectangle of 388.800 x 259.200 um with a core of 384.480 x
254.880 um, 2.16 um inside it on every side. It was sized at RTL freeze for 53%
utilization at the floorplan, counting the cells of the scan netlist and the
macros over the core, with taps and repair buffers left out, and the top places
the block by it, so it stays fixed. The plan estimated about 7,000 um2 of cells
after scan and 24,300 um2 of macros, which gives a core of 31,300 / 0.53 =
59,060 um2, or 297.6 x 198.4 um at 1.5:1. The replay and window buffers of
section 3.4 raise the utilization at the floorplan to 0.5635 (run 020).

The regions run west to east in the order of the data flow, as listed below for
the plan's 300 um die. The flow places the residual column from 140/300 of the
core width and keeps the other macros against the core edges and their
channels.

==========  ========================================================================
x (um)      Contents
==========  ========================================================================
0 to 65     Pool bank 0 (mirrored, pins east), a 24 um decoder channel and pool bank 1
            (pins west), all three running the full height
65 to 97    Token bank 0 and cache banks 0 and 1 in the north, token bank 1 and
            cache banks 2 and 3 in the south, all with pins east, and the path from
            pass 1 to replay between them
97 to 140   Shared-buffer master in the north under the ``m_axi_`` pins, replay in
            the middle, register file and crossings in the south over the ``ahb_``
            pins
140 to 232  Residual banks 0 and 1 in the north and 2 and 3 in the south, all facing
            a 25 um port channel between the two columns that holds the window
            ports
232 to 300  Lanes throughout, with the previous-row memory at the east edge in the
            north (pins west), the pixel output under the ``px_`` pins in the middle
            and the side-row memory at the east edge in the south (pins west)
==========  ========================================================================

Each macro faces its pins toward the logic that uses it and stands flush with a
core edge or at least 14 um from it, so that every row gets its taps, with a
2 um halo. Each residual bank's port logic registers the 256-bit word and
selects pixels in a block of its own, so only 64 bits travel to replay and
32 bits to each lane. The placer puts bank 3's block in the port channel
and bank 1's just below its mouth, but those of banks 0 and 2 west of their
macros, so their read words run over the macros on M5 and M6 (run 020).
When the words themselves left the banks, the two south banks' read and
write words crossed the mouth of their channel on more nets than it has
tracks (DR39). Every bus between regions is registered at both ends.

Input streams are on the west edge, pixel output on the east, the AXI4 master on
the north and AHB-Lite, clocks, resets and scan on the south. Pins are on M5 on
the north and south edges and on M6 on the east and west edges. Signals route on
M1 to M7. M7 routing blockages covering one third of the die width are kept free
for the accelerator's HBM buses, as five full-height bands over the bodies of
the two pool banks, the two residual-bank columns and the previous-row memory,
where the block needs M7 least. Each band is centred on its macro and is
narrower than it by the same share, so the decoder channel, the port channel
and a strip at each macro edge keep their stacked vias to the M8 mesh
(section 12). On run 020's floorplan the bands lie at x 2.944 to 21.696,
47.296 to 66.048, 182.912 to 213.568, 241.088 to 271.808 and 354.688 to
385.344 um, 0.3332 of the die width and 0.923 of the macro widths.


12  Power and clock plan
==============================================================================

The grid has M1 and M2 rails, M5 and M6 straps over the core and the macros,
which take their M4 supply pins, and an M8 and M9 mesh whose M9 straps are the
block's supply pins. Vias down from M8 stay outside the M7 bands, and each
stack from an M5 strap to the M8 mesh holds 8 cut rows, so that its M6 pad
(600 nm) stays within the 640 nm width limit of M6. Sign-off feeds
the grid at points 40 um apart along the M9 straps, standing for the
accelerator's taps, and holds the static drop to 3% per rail. Macro power is
taken as 3 mW for each 256x256 or 2048x39 macro and 1 mW for each smaller one,
28 mW in all, on top of the macros' Liberty power.

The grid is sized for a drop of 18.9 mV on each rail, 3% of the 0.63 V slow
supply, which leaves margin against the 21 mV that 3% of the typical 0.7 V
allows. The current is taken from run 014's sign-off: 134 mW at 0.7 V, or
191 mA for each rail, of which 92 mA is drawn by standard cells over about
68,000 um2 of rows (a mean of 1.4 uA/um2) and 99 mA by the macros. The budget
below splits the drop between the mesh, the stacks, the straps and the rails.
It is worked at 2.0 uA/um2 and then doubled for local density and for the
macro current, which gathers at the macro edges.

=====================================  =========  ===========================
Part                                   Estimate   Sizes
=====================================  =========  ===========================
M9 straps, tap to midpoint             3.8 mV     1.6 um wide, 37.6 um pitch,
                                                  taps 40 um apart
M8 straps, M9 to midpoint              1.0 mV     1.6 um wide, 10.8 um pitch
Stack from M8 to M5 (3.5 ohm)          0.4 mV     every M5 and M8 crossing
                                                  outside the bands
M5 strap between stacks                0.6 mV     0.12 um wide, 5.4 um pitch
M6 strap across half a band            0.8 mV     0.576 um wide, 5.4 um pitch,
                                                  at most 15.4 um
M2 to M5 vias and M1 and M2 rails      0.2 mV     0.54 um pitch
Sum                                    6.8 mV
With local density at twice the mean   13.6 mV    against 18.9 mV
=====================================  =========  ===========================

Each estimate is the drop of a strap fed at both ends and loaded evenly,
J P r L^2 / 8, where J is the current density, P the strap pitch of one net,
r the strap resistance per um and L the span between feeds. A strap fed from
one side only, such as M9 from a tap to the midpoint or M6 into a band, takes
J P r L^2 / 2. The kit's resistances are 0.25 ohm/um for a 1.6 um M8 or M9
strap, 3.86 ohm/um for M5 and 0.66 ohm/um for M6, and 8 cut rows of V5, V6
and V7 add up to 3.5 ohm. The M6 straps are as wide as the 640 nm width limit
of M6 allows with margin, because the current of a macro leaves it sideways
through them. A 256x256 macro draws 6.0 mW (8.6 mA), its Liberty power and
the 3 mW, and no stack stands over a macro, so that current crosses up to
33 um of M6 to the nearest stacks.

The M8 pitch is a multiple of the M6 pitch, and each M8 strap lies midway
between two M6 pairs. pdngen leaves out the stack from M5 to M8, without a
warning, where an M6 strap runs within or close beside the M8 strap, which on
the earlier 20 um M8 pitch dropped the stacks on 7 of the 13 M8 straps of each
net (run record "Run 015: power grid", section 1). The M7 bands lie over macro
bodies (section 11), so a row under a band is at most 15.4 um from a stack.
The outer M9 straps of both nets stand within 5 um of the west and east core
edges, and the outer M8 straps within 8 um of the south and north edges, so
every edge has straps and taps of both rails. Macro current enters the M5
straps over each macro and leaves through the M6 straps to the stacks beside
it. Over run 013's placement the grid reads 13.5 mV on VDD and 14.4 mV on VSS
(run 015), both at macro pins.

``clk`` enters at the south edge and drives one balanced tree. Clock gates sit at
the unit level, each with a registered enable that is on during reset and
``scan_en`` as its test enable. In pass 1 the stream inputs and the table loader
run on ``clk`` and the prefix decoder and token builder on the loader's gated
clock. Replay, each lane, the pixel output and the master have their own gates.
The register file and crossings are not gated. The SRAM clock pins hang on the
same tree as the registers at their pins and are clocked somewhat ahead of them,
which gives read data more time and eases the macros' input hold of 50 ps
(55 ps with the derate, an estimate). The lead shrinks at the fast corner, so it
is not relied on alone. About 1,800 macro input pins are launched from registers
beside the macro, and the A0 flow repairs their hold with the B0 uncertainty of
10 ps already. ``hclk`` has its own small tree in the south. Registers on port
paths stay within 5% of the period of the mean clock arrival (47 ps for ``clk``
and 125 ps for ``hclk``).

The flow builds the trees with LVT buffers and clock wires estimated on M5.
The SRAM clock pins are taken off before the tree is built, because the tree
builder would give them a macro tree of their own, and each is then joined to
the nearest leaf net of its clock that also clocks flip-flops. The project's
targets for the built ``clk`` tree are 47 ps of skew over its registers and
500 ps of insertion delay at SS over every clock sink, SRAM clock pins
included. Skew leaves out the unit clock gates' own pins, which sit above their
registers on the tree, and the SRAM clock pins, which are clocked ahead on
purpose.

The tree builder's H-tree balances its branches only coarsely and stops at 15
sinks a branch however far apart they lie, so the flow finishes the tree in
four steps. Clock nets are split where the slew at a load, estimated from
placement at SS, exceeds 40 ps. The sign-off limits are 100 ps at a buffer
input and 60 ps at any clock pin at TT. A split copy stands beside its
driver, so a far load still sees the whole wire, and a clock net with a pin
still over 45 ps then gets a repeater half way to its loads beyond 30 um.
The repeater step runs again once the SRAM buffers are in. On run 015's
routed tree, which had no repeater step, extraction read within 6% of the
placement estimate in the median over 33,923 clock pins, and the 62 pins
over 60 ps had been estimated over it after the clock stage.
Each leaf buffer is then brought to the arrival that 95% of the leaf buffers
reach at SS. An early leaf gets one ``BUFx12`` at its input for each 25 ps,
about one stage at SS with a short load, and a late leaf buffer joins a nearby
net of its own gate whose leaves are on time. Since the registers of one leaf
buffer lie within a few picoseconds of each other, the skew left is about one
step (25 ps) plus the late leaves above the target. The skew target of 47 ps is
5% of the ``clk`` period, the limit that sign-off sets for registers on port
paths, and the flow holds it over every register. A buffer at the ``clk`` port
drives the wire to the tree's root.


13  Timing budget
==============================================================================

The slow corner is SS, 0.63 V, 100 C with 5% OCV on cells and nets. Hold is
checked at SS and FF. The register-to-register budget of ``clk`` is derived
below.

=============================================  ======
Item                                           ps
=============================================  ======
Period                                         937
Setup uncertainty                              28
Register clock-to-output and setup             65
OCV, 5% of an 850 ps path                      43
Left for logic and wire                        801
=============================================  ======

Paths that start or end at a macro are budgeted below, with the macro figures
taken from the typical-only Liberty plus the 10% derate. They are estimates.

=============================================  =========  =========
Item                                           From SRAM  To SRAM
=============================================  =========  =========
Period less setup uncertainty                  909        909
SRAM clock-to-output (218 ps + 10%)            240        \
SRAM setup (50 ps + 10%)                       \          55
Register setup or clock-to-output              20         45
OCV, 5% of the path                            43         40
Left for logic and wire                        606        769
=============================================  =========  =========

Because the macro figures are estimates, an SRAM output is registered before any
logic of depth, and the read path keeps its margin for the wire from the macro
pins. Some read paths pass only a word or pixel select before their first
register: the window's lane and replay selects, the cache bank select and the
palette color select. The previous-row word has no select and is loaded by
each lane straight from the macro outputs.

Port delays count from the mean clock arrival at the registers. The port
budgets follow from the external delays, as listed below.

==============================  ==============  ========  ================  ===============
Ports                           External (ps)   Clock     Inside (ps)       After uncertainty (ps)
==============================  ==============  ========  ================  ===============
``bs_``, ``pt_``, ``px_``       375             ``clk``   562               534
``m_axi_``                      515             ``clk``   422               394
``ahb_``, ``irq``               1,250           ``hclk``  1,250             1,175
Every port in ``shift``         4,000           both      6,000             5,925
==============================  ==============  ========  ================  ===============

The path from a crossing's source register to the first synchronizer stage is
bounded to one period of the destination clock, and the start request's
configuration bus is bounded alike, so that it settles before its request leaves
the two-stage synchronizer. Hold uncertainty is 5 ps (10 ps in B0), data-net
transitions stay within 100 ps (75 ps in B0), SLVT cells are at most 28% of all
cells and hold buffers under 10% of cell area. The placed and routed timing
of the whole engine is recorded in the flow's run records, runs 004 to 006.

The delay from ``rst_n`` to every reset synchronizer is bounded to one ``clk``
period, 937 ps, counted from the pin without clock latency, so that the units
leave reset at most one edge apart (section 7.2). The pin has no external
delay, because the reset is asynchronous. ``ahb_hresetn`` keeps the AHB-Lite
budget in ``hclk``, and its path to the core's host reset synchronizer is
bounded to its external 1,250 ps plus 937 ps. After the clock tree the mean
``hclk`` arrival counts against that bound too, which left 368 ps for the wire
from the pin at SS in run 007 (mean arrival 569.4 ps).


14  Size
==============================================================================

The plan estimated 53,000 cells. The first full synthesis (run record "Run 001:
first full synthesis", section 1) and the synthesis of the pipelined RTL
(record "Run 006: placement of the pipelined RTL", section 1) measured the
counts below, with macros excluded and flip-flops included.

=====================================  ============  =============  =============
Unit                                   Plan (cells)  Run 001 cells  Run 006 cells
=====================================  ============  =============  =============
Stream inputs and table loader         2,500         3,573          3,892
Prefix decoder and token builder       8,000         12,422         13,988
Replay and token buffer                9,500         50,158         48,053
Color cache                            4,000         17,331         12,630
Window ports                           5,000         21,459         16,944
Lanes (four)                           14,000        68,528         60,622
Side rows, previous row, pixel output  4,000         30,096         25,661
Shared-buffer master                   4,000         3,942          3,643
Register file, crossings, resets       2,000         1,834          1,975
Total                                  53,000        209,343        187,408
=====================================  ============  =============  =============

Between the two, pass 2 and the lanes were reworked for area with their
function and rates kept (run 003, 183,493 cells), and every unit was then
pipelined for timing, which added about 3,900 cells, most of them in replay.
The engine is therefore planned at about 190,000 cells with ``LANES`` = 4, not
53,000, and the cell ceiling of the limits is twice that, 380,000. ``LANES``
stays 4 for the rates of section 1. Two lanes would save about 30,000 cells but
reach the palette rate of 1.00 only with no cycle lost at a row turn. It stays well over 50,000 because pass 2 and the lanes hold their
buffers in flip-flops (section 4.6), and each of those flip-flops brings its
enable multiplexer. Scan replaces 27,583 ``clk`` and 190 ``hclk`` flip-flops in
run 006. The replay and window buffers of section 3.4 brought synthesis to
219,853 cells and 52,205.6 um2 with the macros (run 018, b248ab6), from
196,567 cells without them.


15  B0 revision
==============================================================================

B0 raises the hold uncertainty to 10 ps and lowers the transition limit on data
nets to 75 ps. It changes at most 4% of the instances, and the SRAMs, the clock
tree, the flip-flops and the pins stay frozen. A0 leaves room for it. Its SLVT
share stays well under the cap, macro inputs are repaired to the B0 hold margin,
spare cells are spread over the core after placement, placement density is kept
moderate near hold-critical endpoints and the flow keeps the routed database and
its parasitics. The ECO is a script on that database. It records every instance
it touches, and B0 is proved equivalent to the frozen RTL and signed off again.
Where unreset datapath flip-flops leave registers without one-to-one matches,
the proof may use sequential equivalence with automatic initialization.

15.1  Constraints
------------------------------------------------------------------------------

Each B0 mode file (``eco/b0_func.sdc``, ``eco/b0_shift.sdc``) sources the A0
file of its mode and then ``eco/b0_margins.sdc``, which sets the two values
below again. Every other constraint is read from the A0 files, so the two
revisions cannot drift apart. The ECO repairs against ``eco/b0_flow.sdc``,
which is the A0 flow file with the same two values.

The values that differ between the revisions are listed below.

==================================  ======  ======
Constraint                          A0      B0
==================================  ======  ======
Hold uncertainty, ``clk`` and       5 ps    10 ps
``hclk``
Max transition, data nets           100 ps  75 ps
Max transition, clock nets          100 ps  100 ps
==================================  ======  ======

The design limit becomes 75 ps, and both clocks are given 100 ps on their
clock paths. OpenSTA holds a clock pin to the tighter of the two, so clock
pins are timed against 75 ps as well (140 of them lie over it on run 014 at
SS, section 15.3). The clock tree is frozen, so the ECO leaves them as they
are.

15.2  ECO
------------------------------------------------------------------------------

``make eco`` reads the routed A0 database (``final``) and writes B0 to the
``eco`` folder of the same build. ``make eco-repair`` runs the two repair
sessions alone. Each mode is repaired in a session of its own, because the
port delays that count from the mean clock arrival cannot be replaced within
one session. The sessions are listed below in order.

================================  ==================================================
Session                           Work
================================  ==================================================
``b0_extract.tcl``, ``shift``     Extraction of A0
``b0_repair.tcl``, ``shift``      Hold repair against ``eco/b0_shift.sdc``
``b0_extract.tcl``, ``func``      Extraction of the shift session's database
``b0_repair.tcl``, ``func``       Transition repair, hold repair against
                                  ``eco/b0_flow.sdc``, legalization of new and
                                  resized cells
``b0_route.tcl``                  Detailed routing of the changed nets, fill,
                                  database, netlist and GDS
``b0_extract.tcl``, ``routed``    Extraction of the routed B0
``b0_setup.tcl``                  Setup recovery by Vt swap on the extracted B0
                                  wires, fill, database, netlist and GDS again
``record.tcl``                    Record of touched instances, checked against the
                                  limits
================================  ==================================================

The routed wires are extracted with OpenRCX and the platform's rules, and
both corners read the SPEF. Extraction runs in a session of its own that
saves no database, because OpenRCX rewrites the wires of every net it
extracts, and the router then took none of them as routed (run 014b). A net
that the repair changes is estimated from placement, and every other
net keeps its extracted wires. The shift session starts from A0 and leaves
its hold buffers where the repair put them. The func session then mends the
data nets over 75 ps with ``repair_design`` (driver sizing and buffering) and
repairs hold, and legalizes the new and resized cells of both sessions.
Hold repair must not break setup, and is bounded to 3% buffers. The
transition buffers lengthen some setup paths, which ``b0_setup.tcl`` recovers
on the routed and extracted B0 by giving their drivers a faster Vt. A Vt swap
keeps footprint and pins, so no wire changes, and the fill is placed again
because a gap takes the implant of the cells beside it.

In each repair session the clock nets with the buffers that drive them and the
port nets are marked dont_touch. Flip-flops, clock gates and SRAMs are not
marked, because the repair stops with an error when a buffer it places before a
load meets a dont_touch pin. The masters of flip-flops and clock gates are
barred instead, so that none is resized. Fill is taken out, and every cell
that the repair did not add or resize is locked while the new cells are
legalized inside an incremental global route, so that no other A0 cell moves. A
net whose pins changed since A0 loses its wires, gets new guides from the
incremental global route, and is routed again. A Vt swap keeps footprint
and pins, so its nets keep their wires. The router can stop at a pin that a
new neighbour left without access (DRT-1231), and the net of that pin then
loses its wires too before routing starts again.

The record (``eco/touched.txt``) lists each instance that was added, removed,
resized or moved, with its master and place in both revisions. Fill cells are
left out. The share of touched instances is taken over the A0 cells without
taps, macros and fill. ``record.tcl`` stops the build when the share exceeds
4%, when SLVT cells exceed 28% of the B0 cells, or when an SRAM, flip-flop,
clock-tree cell or pin differs from A0.

15.3  Size of the fix
------------------------------------------------------------------------------

The share of 4% allows 9,122 touched instances on run 014, whose final
layout holds 228,061 cells without taps, macros and fill. The table below
gives what run 014's final database misses at the B0 margins
(``eco/survey.tcl`` with sign-off's parasitics, both corners in one
session). Transition is taken at SS. Run 015's final layout, which its
closing stage repaired to 5 ps of hold margin, is surveyed in the last
table of this section.

=======================================  ==============  ==============
Miss at the B0 margins                   ``func``        ``shift``
=======================================  ==============  ==============
Data pins over 75 ps                     8,763           8,763
Data nets over 75 ps                     2,247           2,247
Their drivers: logic, flip-flop, port    1,647, 595, 5   1,647, 595, 5
Worst data transition                    166.0 ps        166.0 ps
Clock pins over 75 ps                    140             140
Hold endpoints short at SS               13              13
Hold endpoints short at FF               632             650
Worst hold at FF                         -20.6 ps        -20.6 ps
=======================================  ==============  ==============

A net over the limit is mended by a larger or faster driver, or by buffers
where a flip-flop drives it, because flip-flops keep their masters. Allowing
two buffers on every net over the limit gives at most 2 x 2,247 = 4,494
instances. Of the hold endpoints at FF, 509 are scan inputs, 104 to 122 are
data inputs of flip-flops and 19 are SRAM inputs. The worst is 20.6 ps
short, and one HB2 cell adds about 22 ps at FF (RVT, at a small load), so
each endpoint needs at most one buffer, 1,282 if the two modes shared none.
Together at most 5,776 instances, 2.5% of A0, change, so the fix fits in the
share with room for legalization moves. The SRAM endpoints show that the
macro inputs, which the A0 flow repairs at 10 ps on global-route parasitics,
do not all keep that margin on extracted wires.

Run 015's final layout holds 227,893 cells, so 4% allows about 9,100
touched instances there too. Its closing stage repaired hold with 5 ps of
margin over the A0 uncertainty, which leaves B0 little hold work. The table
below gives its misses at the B0 margins (``eco/survey.tcl`` on sign-off's
SS parasitics).

=======================================  ==============  ==============
Miss at the B0 margins, run 015          ``func``        ``shift``
=======================================  ==============  ==============
Data pins over 75 ps                     7,474           7,474
Data nets over 75 ps                     1,979           1,979
Their drivers: logic, flip-flop, port    1,477, 489, 13  1,477, 489, 13
Worst data transition                    115.3 ps        115.3 ps
Clock pins over 75 ps                    26              26
Hold endpoints short at SS               0               0
Hold endpoints short at FF               8               9
Worst hold at FF                         -4.3 ps         -4.3 ps
=======================================  ==============  ==============

Two buffers on every net over the limit and one on every hold endpoint give
at most 3,975 instances, 1.7% of A0. The 26 clock pins lie behind the long
clock wires that run 016's tree removes, since B0 may not change the tree.

Run 016's final layout (final stage of 91d1699) is the A0 that B0 starts
from. It holds 228,116 cells, so 4% allows 9,124 touched instances. The
table below gives its misses at the B0 margins (``eco/survey.tcl`` on the
SS parasitics of its sign-off).

=======================================  ==============  ==============
Miss at the B0 margins, run 016          ``func``        ``shift``
=======================================  ==============  ==============
Data pins over 75 ps                     7,441           7,441
Data nets over 75 ps                     1,985           1,985
Their drivers: logic, flip-flop, port    1,504, 472, 9   1,504, 472, 9
Worst data transition                    96.4 ps         96.4 ps
Clock pins over 75 ps                    0               0
Hold endpoints short at SS               0               0
Hold endpoints short at FF               65              65
Worst hold at FF                         -4.4 ps         -4.4 ps
=======================================  ==============  ==============

Of the 65 hold endpoints at FF, 58 are scan inputs and 7 data inputs of
flip-flops. Two buffers on every net over the limit and one on every hold
endpoint in each mode give at most 2 x 1,985 + 2 x 65 = 4,100 instances,
1.8% of A0, so the fix fits in the share. Run 016's tree has no clock pin
over 75 ps, so the frozen tree meets B0's limit as it stands.

15.4  Sign-off
------------------------------------------------------------------------------

``signoff/buddleia_wld_b0.toml`` judges B0 with the B0 mode files and a
frozen table whose start is the A0 database. It keeps the ports, the logic,
the clock tree, the pins, their order and the outline. It does not keep
placement, because the legalizer moves a resized cell that grew, so the
places of SRAMs and flip-flops are held by ``record.tcl``. The synthesized
netlist is the A0 one, so both revisions are proved against the same RTL.
``make signoff-b0`` builds B0, runs it and then the project's layout check
on B0 (``make check-layout-b0``), which holds SLVT cells to at most 28% and
hold buffers to under 10% of cell area.

A configuration cannot tighten an included limits file, since a second
``max_slew_ns`` is refused and the locked clock entries bind before any added
one. The B0 configuration therefore includes
``signoff/buddleia_wld_b0.limits.toml`` in place of the locked A0 file. It is
the A0 file with 75 ps of data transition and 10 ps of hold uncertainty on
every clock in both modes, and every other bar is A0's. The share of
instances that the ECO added, resized or moved is a goal of at most 4%,
taken from the frozen check's counts over the A0 cells.


16  Verification plan
==============================================================================

The self-checking testbench compares every pixel beat, lane by lane, and the
final registers with the reference model's results for each case. An error image
is expected to send no beats, and its pixels are not compared. Cases live in
``tests/cases/``, one folder each, made by the model's case generator. The runs
are selected with ``+test=``, and ``+cases=`` replaces a run's case list. Every
run first checks the register reset values.

===================  ===============================================================
Run                  Contents
===================  ===============================================================
``workload``         ``wl_symbols``, ``wl_symbols_cache``, ``wl_lanes`` and
                     ``wl_palette`` under the conditions of section 10, printing
                     the three figures
``encoder``          Pillow encoder images: ``natural_small``, ``natural_cache``,
                     ``natural_alpha``, ``natural_fast``, ``palette_2``,
                     ``palette_4``, ``palette_16``, ``palette_256``,
                     ``palette_predictor``, ``palette_wide``, ``cache_on``,
                     ``meta_codes``, ``repeat_rows`` and ``back_to_back``
``crafted``          Cases from the project's encoder: ``all_four_transforms``,
                     ``predictor_width_17``, ``predictor_green_byte``,
                     ``predictor_width_1`` and ``predictor_width_2`` (images
                     whose predictor rows are one and two pixels wide, alone,
                     after color indexing and beside the other transforms,
                     with every mode in the second column and one Pillow
                     image in each),
                     ``cross_first``, ``code_lengths_1_15``, ``tables_at_limit``,
                     ``second_at_limit``, ``aligned_words`` (four predictor
                     images of copies, 96 to 256 pixels wide, on which the
                     lanes end their words in the same cycles, so a finished
                     word waits behind the other lanes' writes while the
                     lane's next read is due), ``narrow_copies``, ``cache_run``,
                     ``cache_dither``, ``cache_between_images``,
                     ``carry_between_images`` (four image pairs in which the
                     second image first reads bank 2 at the word and offset of
                     the carry left by the first), ``cache_pending_hit``,
                     ``width_100``, ``width_682``, ``copy_length_9``,
                     ``copy_after_skip`` (four 64 x 12 images, two with a
                     color cache, in which 22 copies at distance 22 from
                     pixel 0 of a word follow a one-pixel literal or cache
                     entry in slot 0 at two pixels a cycle, and 22 copies lie
                     on the edges of the read-ahead bound, at distance 23
                     behind such an entry and at 22 behind a copy),
                     ``transform_orders`` (three images whose transform orders
                     use all 12 hand-offs between the lanes' units),
                     ``far_next_image``, ``palette_tiny`` (eight color-indexing
                     images of 1 to 24 pixels with 2 to 256 colors, back to
                     back), ``palette_late`` (the same images with the
                     table stream held for 500 cycles after each PALETTE
                     header and again halfway through its color words, while
                     the bit stream flows on) and ``image_starts`` (18 images
                     of 1 x 1 to 17 x 3 back to back, with and without a
                     color cache and under changing transforms). The run then
                     plays ``image_starts`` again with ``px_tready`` held low
                     for 40 to 80 cycles as each image comes within two beats
                     of its end, so the lanes finish late while the next
                     image is already taken
``stalls``           Input gaps, ``px_tready`` low and AXI stalls of 20% to 50%
                     each and a shared-buffer latency of 8 to 64 cycles, all drawn
                     from the seed, on ``natural_cache``, ``palette_4``,
                     ``back_to_back``, ``cache_between_images``,
                     ``cache_dither``, ``predictor_width_17`` and ``width_682``
``software``         ``width_2049``, ``tables_over_limit``, ``second_over_limit``
                     and ``cache_11``, then ``tall_predictor`` (1 x 16,384,
                     cross-color and predictor at 5 block bits) and
                     ``tall_cross`` (2 x 16,381, cross-color at 2 block bits)
                     with a shared-buffer latency of 4 cycles, each image
                     followed by ``cache_run``
``corrupt``          ``error_invalid_code``, ``error_copy_before_start``,
                     ``error_copy_before_near`` (the same error through
                     distance-map codes, one row up after five pixels, and as
                     the first token two codes that land at or left of the
                     current pixel), ``error_copy_past_end``,
                     ``error_truncated``, ``error_missing_row``,
                     ``error_then_image``, ``error_palette_short`` and
                     ``error_palette_long`` (PALETTE records of 12 colors for
                     a palette of 16 and of 6 for 4) and
                     ``error_palette_unused`` (a PALETTE record of 2 colors on
                     an image without a palette), each followed by
                     ``cache_run``, or by ``palette_tiny`` after a PALETTE
                     record error
``axi_error``        SLVERR and DECERR on R (``natural_small``) and on B
                     (``width_682``), each followed by ``cache_run``
``abort``            Abort in mid-burst, after both ``tlast`` with pixels held
                     back, with a START queued behind a busy image, in one write
                     with a START, as ABORT, START and ABORT back to back, with
                     no image open and while the START is crossing. An abort
                     at the boundary of the two images of
                     ``cache_between_images`` holds ``px_tready`` low for 48
                     cycles once the first image is two beats from its end,
                     with the second START pending, and writes the ABORT 0 to
                     70 cycles into the hold in 8 steps. Every legal outcome
                     is accepted, and the image left over is then decoded. The
                     first abort after a core reset is also swept over 16 ``clk``
                     cycles around the take of a queued START, at three phases
                     of ``hclk``, so that it reaches the core in the cycle after
                     the take as well
``resets``           ``rst_n`` alone in mid-image with a START while it is low,
                     ``ahb_hresetn`` alone in mid-image, ``ahb_hresetn`` on the
                     idle engine with an access in the first cycle after it, and
                     START, ABORT and both with the address phase at the first
                     ``hclk`` edge after ``rst_n`` falls, the fall at eight
                     points of the ``hclk`` period, each answered ERROR
``reset_sweep``      ``rst_n``, ``ahb_hresetn`` and both, at their minimum lengths,
                     in each of the 24 ``clk`` cycles after a START and after the
                     last beat of an image, each followed by a clean image
                     (``plain_24x6``)
``ahb``              Interrupt enables and clears, ABORT on an idle engine,
                     three STARTs of which one runs, one waits and the third is
                     refused, and ``spill_queued``: a spilling 2,048 x 6 image
                     waits in the token buffer behind an image held in the
                     lanes by ``px_tready`` while the next START is written
                     with another ``SPILL_BASE`` and ``SPILL_PITCH``, and must
                     spill in its own region
===================  ===============================================================

The bench asserts in every run that no image without a predictor or
cross-color transform whose height fits the window makes AXI traffic, that
``m_axi_rready`` and ``m_axi_bready`` are high from the fourth ``clk`` edge after
reset, that every shared-buffer write lies inside ``SPILL_BASE`` plus
``SPILL_PITCH`` times the tallest height and never over a side image, that a
spill beat is read only after its write response, that every shared-buffer
read lies in a side image of the current case or in the spill region (the
model answers DECERR elsewhere), that a reset or an abort
leaves both input streams drained to ``tlast`` or untouched, and the workload
run fails a figure whose two-decimal value exceeds its limit. Inputs change
0.2 ns after their clock edge and outputs are sampled on the edge.

The runs ``workload``, ``encoder``, ``crafted``, ``stalls`` with seeds 1 and 2,
``software``, ``corrupt``, ``axi_error``, ``abort``, ``resets``, ``reset_sweep``
with seed 3 and ``ahb`` were run with Verilator on the RTL of this version, and
each ended in ``BENCH PASS`` (sign-off bench at 99bc892, 16 of 16 items, 52.6
s of simulation together on a loaded machine). On the RTL of 9fce622,
``workload`` failed on ``lane_pixel_cycles`` 2.0402, ``software`` on a read
past ``tall_predictor``'s side image, ``resets`` on a START answered OKAY and
``ahb`` on a spill write outside ``spill_queued``'s region. On the RTL before
the PALETTE count check, ``corrupt`` ended
in ``BENCH FAIL`` with 6 errors: ``error_palette_short`` kept the engine busy
until the bench gave up after 60,896 cycles, ``error_palette_long`` and
``error_palette_unused`` ended with DONE instead of ERROR, and the
``palette_tiny`` after ``error_palette_unused`` finished none of its 8 images.
With ``copy_after_skip`` added, the sign-off bench passed 16 of 16 items on the
RTL of e47e420, with 33.6 s of simulation together. On the RTL of 14a5add,
which read ahead from distance 22 behind a skipped entry, ``crafted`` ended in
``BENCH FAIL`` with 174 wrong beats, all in the first two images of
``copy_after_skip``, and the case's two edge images passed there too.
No other seed was run. Coverage reaches 99.6% of lines and 99.0% of
branches (sign-off at 99bc892). Every run passed on run 016's synthesized and
final netlists, of the RTL of 9fce622, from three random starts and from all
ones (sign-off at 3b27a38); the netlists of the present RTL have not been
simulated.

The mutation check of the sign-off was run on this RTL and bench with its
default draw, and the bench catches 28 of 30 mutants in all and 20 of 20 in
control logic. Two mutants survive. Neither changes what sections 7 and 8 and
the interface specification describe at the ports, but the check's own proof of
equivalence does not finish on this design, so they stay open. They are listed
below with a third from an earlier draw, which no run would catch either.

=====================  ==========================================================
Mutant                 Why no run catches it
=====================  ==========================================================
Replay's ``far_idle``  The term only feeds replay's idle flag, which gates
ignores ``far_state``  replay's clock and makes its quiet flag outside an abort.
                       The far-copy machine leaves ``FAR_IDLE`` only for a job
                       whose copy token is still in replay's lookahead, queue or
                       head, and returns before that token can complete, so the
                       token already holds the flag low. An abort clears the
                       machine one cycle after the flush starts, and the quiet
                       flag then uses the AXI terms alone.
Lane 3's reset         Lane 3 leaves reset one ``clk`` edge before the other
synchronizer keeps     units, which section 7.2 allows. The rest of the engine is
its first stage out    still in reset in that cycle, so the lane makes the same
of reset               idle update.
Bit 1 of the next      Earlier draw. Outside an abort the count alternates
value of the core      between two values, and in an abort it reaches 4 in every
control's              third cycle, so the quiet check of section 8.1 is made up
``abort_settle``       to two ``clk`` cycles late and never early. At the ports
inverted               this only delays the end of the abort, for which the
                       interface specification sets no limit, and two ``clk``
                       cycles are less than one ``hclk`` period at the register
                       file. A test would need such a limit.
=====================  ==========================================================

A predictor that reads into its other word buffer before that buffer's finished
word has been written is caught only by ``aligned_words``. There a read returns
while the lane's finished word still waits for the previous-row memory behind
the other lanes' writes. The case depends on the lanes ending their words in
the same cycles. With the fault in any one lane it fails on two of its four
images, but of 16 images drawn like them at 96 pixels, the fault shows on 11 in
lane 1 and on none in lanes 0 and 3. A change of lane timing can therefore
leave the case passing on such a fault.


17  Protocol models
==============================================================================

Three Murphi models check the ordering rules of section 6 and the residual
window rules of sections 3.4 and 4.4 exhaustively on small instances. ``make
model`` builds them with rumur and runs them on two threads. A model passes
only when the verifier reports no error within five minutes, and each variant
with one rule removed must end in an error trace.

The message model has an image of 4 rows of 2 words, a window of 2 row slots,
far reads of 2 beats into a 1-beat far buffer, a 1-beat side buffer and link
queues of 4. It covers the token-bank hand-off, spill writes and their
responses, far-copy and side-row reads on one read channel, the abort, and
the extra row of section 4.4. Replay starts a row while at most 2 rows are
unread, and writes a word of the extra row, far data included, only once the
lane position that it registered has passed that word of the oldest row. The
register is copied from the lane at any later step, so it may lag by any
number of steps. The model checks that each token bank has one owner, that a
far read follows the write response of its source row, that no window word is
overwritten before its lane has read it, that a lane reads only words of its
own row, and that no state deadlocks, with the abort and without it. It
passes with 260,795 states with the abort and 111,180 without.

The replay model has an image of 6 pixels, two pixel slots a cycle, a window of
4 pixels, 3 colors, 4 cache entries in 2 banks with 2 pending inserts per bank
and a 2-token lookahead, and runs cycle by cycle. It checks that the residuals
equal the golden decode, that the window is written in stream order, that no
unread residual is overwritten and that no state deadlocks. It passes with
5,328,645 states.

The window model has one residual bank with ``rows_per_bank`` of 2, rows of
2 words and an image of 5 rows, so rows 2 to 4 can each be the extra row. It
runs cycle by cycle. In each cycle replay may read any word, the next word
write may land and the lane may ask for its next word, and the bank port
serves them in the order of section 4.2. A word lands only behind the lane
position registered in the cycle before. The model checks that a replay read
returns the latest landed word, also when it meets a landing write or finds
the word in the deferred-write register, that the bank or the register holds
the latest copy of every word, that a lane reads only words of its own row,
that no word is overwritten before its lane has read it, and that every image
can still end from every state. It passes with 1,847 states.

The variants that must fail, and what each shows, are listed below.

===========================  =============================================  =========================================
Variant                      Rule removed                                   Result
===========================  =============================================  =========================================
``messages_no_reserve``      Reads issued without room for every beat       Deadlock. The second far beat blocks the
                             (rule 3)                                       lane's side beat on the one R channel,
                                                                            and replay waits for the lane before it
                                                                            writes the first far beat into the
                                                                            extra row.
``messages_no_spill_guard``  Far read only after the spill response         A far read is issued before the write
                             (rule 4)                                       response of its source row.
``messages_no_word_guard``   Word writes of the extra row wait for the      Word 0 of row 2 overwrites word 0 of
                             lane position (section 4.4)                    row 0 before the lane has read it.
``replay_no_forward``        Forwarding from later pipeline stages and      A copy at distance 1 to 3 reads a window
                             from the older slot of the same cycle          word not yet written.
``replay_no_same_cycle``     Cache forwarding of an insert made in the      A hit on the pixel inserted in that cycle
                             same cycle (rule 5)                            returns the old color.
``replay_no_clear``          Cache clear between images (rule 6)            The second image reads the first
                                                                            image's color.
``window_no_bypass``         Replay read of the deferred word from the      A read that meets the landing write of
                             register (section 3.4)                         its word returns the bank's old word.
``window_no_lane_hold``      Lane read only with no deferred word           The lane reads the bank ahead of the
                             (section 4.2)                                  deferred write and gets the old word.
``window_no_word_guard``     Word writes of the extra row wait for the      A read defers word 0 of row 0, and word
                             lane position (section 4.4)                    0 of row 2 is written to the bank while
                                                                            it waits, so the later deferred write
                                                                            would restore the old word.
===========================  =============================================  =========================================

These results come from the models' own runs, with the state counts above. In
the replay model a cache hit inserted again at its own hash causes no error, so
skipping that insert (rule 5) saves bank writes and is not needed for
correctness. In the window model the word guard of section 4.4 also keeps a
word write from reaching the address of the word waiting in the deferred-write
register, because the lane cannot read that word before it is written.

The models leave out pixel values beyond three colors, rows and lanes in the
replay model (one lane), the spill of window rows in the replay model, AXI error
responses, write data beats, bursts longer than 2 beats and more than one image
in flight. The window model has one bank and one lane, leaves out the read
timing of section 3.4 (a replay read may name any word) and lets a word land
in any cycle. The models check the rules, not the RTL, and the RTL's depths
(section 4.6) are checked by the testbench only.
