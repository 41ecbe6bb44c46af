.. ============================================================================
.. design_review.rst
.. Review findings and their coverage
.. ============================================================================

==============================================================================
Buddleia-WLD design review
==============================================================================

The findings below were found in the plan of Buddleia-WLD before design work,
by working concrete cases through it against the requirements. Each names the
budget or the sequence that fails. The plan was then fixed, and the fix of each
finding was built into the RTL as listed.

Sections and rules named below are those of the Buddleia-WLD specification.
Bench runs are named by their plusargs (``test=workload``) and bench cases by
their folders under ``tests/cases/``. The last column gives what was run on the
RTL of this version and what was not. Every bench run named there ended in
``BENCH PASS``. The figures are those of the
workload run (specification, section 10). The models are described in section 17
of the specification.


1  Review of the plan
==============================================================================

The faults found in the plan are listed below.

+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| Id    | Failing case                           | Severity | Fix                                | Covered by                             |
+=======+========================================+==========+====================================+========================================+
| DR1   | Lane stagger. At two pixels a cycle on | high     | Every lane takes the row above     | ``test=workload``, lane_pixel_cycles   |
|       | a 2,048-wide image, row r+1 starts     |          | from the previous-row memory,      | on ``wl_lanes`` (2,048 x 8 with a      |
|       | 1,024 cycles after row r, so each lane |          | reading the word above it and      | predictor) measures 2.00 against 2.00, |
|       | trails the one ahead by 512 pixels.    |          | writing its finished word back in  | nine cycles inside the limit           |
|       | Short links between lanes cannot span  |          | place (specification, section 3.5  | (section 10). ``test=crafted`` with    |
|       | that, and a copy-heavy image measures  |          | and rule 7). Built.                | every predictor mode at width 17       |
|       | 3.00 cycles a pixel a lane.            |          |                                    | (``predictor_width_17``), predictor    |
|       |                                        |          |                                    | values 14 to 255                       |
|       |                                        |          |                                    | (``predictor_green_byte``), predictor  |
|       |                                        |          |                                    | rows of one and two pixels             |
|       |                                        |          |                                    | (``predictor_width_1`` and             |
|       |                                        |          |                                    | ``predictor_width_2``) and lanes that  |
|       |                                        |          |                                    | end their words in the same cycles     |
|       |                                        |          |                                    | (``aligned_words``) passes. No         |
|       |                                        |          |                                    | top-level case runs every mode at      |
|       |                                        |          |                                    | width 2,048, and no row of one or two  |
|       |                                        |          |                                    | pixels is run with stalls.             |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR2   | Second-level codes. With a 10-bit      | high     | Root tables in pool bank 0 and     | ``test=workload``, symbol_cycles on    |
|       | cache the green alphabet has 1,304     |          | second-level tables in bank 1,     | ``wl_symbols`` and                     |
|       | symbols, so codes longer than the root |          | which is read at the second edge   | ``wl_symbols_cache`` (10-bit cache,    |
|       | table are certain. At two loop passes  |          | of the same two-cycle loop         | 13-bit codes) measures 2.00.           |
|       | each, 5% long codes give 2.10 cycles a |          | (section 3.2). Built.              | ``code_lengths_1_15`` and              |
|       | symbol.                                |          |                                    | ``second_at_limit`` (15-bit codes)     |
|       |                                        |          |                                    | pass in ``test=crafted``.              |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR3   | Color-cache bank conflicts. A run of   | high     | Pending-insert buffers, four a     | ``cache_run`` and ``cache_dither``     |
|       | one color, or a two-color dither whose |          | bank plus a register for index 0,  | pass in ``test=crafted`` and           |
|       | hashes share a bank, sends both        |          | that merge inserts to one index,   | ``cache_dither`` in ``test=stalls``.   |
|       | inserts of every cycle to one          |          | and no new insert of a cache hit   | They check pixels, not the rate, and   |
|       | single-port bank. Replay falls to one  |          | except a zero read from a nonzero  | no workload figure runs a cache run or |
|       | pixel a cycle and the lane figure to   |          | index (rule 5). Built.             | dither. The same-cycle hit is covered  |
|       | 4.00.                                  |          |                                    | by the replay model only (section 17). |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR4   | Narrow images. At width 16 a copy from | medium   | Each bank keeps as many rows as    | ``narrow_copies`` (16 x 40, copies     |
|       | four rows up is far and waits about 32 |          | fit, and the near-copy limit is    | from up to 500 pixels back) passes in  |
|       | cycles for a spill write and read, so  |          | set for each image (section 4.4    | ``test=crafted`` with no read or write |
|       | the lanes idle and a row takes about   |          | and rule 2, as corrected by DR13). | on ``m_axi_``, which the bench         |
|       | four times too long.                   |          | Built.                             | asserts.                               |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR5   | Palette port. On a 256-color image     | high     | On palette images the side beats   | ``test=workload``,                     |
|       | with a predictor, palette reads fill   |          | go from the shared buffer straight | palette_pixel_cycles on ``wl_palette`` |
|       | the single side-row port, and ring     |          | to each fetcher's register queue,  | (256 colors with a predictor) measures |
|       | reads and writes add about 1/16 and    |          | and the port serves the palette    | 0.87 against 1.00.                     |
|       | 1/64 of a cycle a pixel, giving 1.08   |          | alone (section 4.5). Built.        |                                        |
|       | against 1.00.                          |          |                                    |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR6   | Core reset in mid-burst. Clearing the  | high     | ``rst_n`` is the ARESETn of every  | ``test=resets``, ``rst_n`` in          |
|       | master's counters leaves the shared    |          | AXI4 and AXI4-Stream link, so the  | mid-image with the link models reset   |
|       | buffer owed W beats and holding R and  |          | partners reset with it. The        | too, then a clean image.               |
|       | B beats, and the input streams stop    |          | engine's own recovery is an abort, | ``test=abort``, an abort in mid-burst  |
|       | mid-image, so the next burst and the   |          | which completes bursts and drains  | checked against the shared-buffer      |
|       | next image are misframed.              |          | inputs (sections 7.2 and 8.1).     | model's burst and response counts and  |
|       |                                        |          | Built.                             | the drained inputs. Both pass.         |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR7   | First AHB-Lite access after reset      | high     | ``ahb_hresetn`` is synchronous to  | ``test=resets``, ``ahb_hresetn`` on    |
|       | lost. Behind a two-stage synchronizer  |          | ``hclk`` and used directly, and    | the idle engine with an access in the  |
|       | the address phases one and two cycles  |          | ``ahb_hreadyout`` is high in reset | first cycle after it, then an image.   |
|       | after release are cleared, and an      |          | (section 7.2). Built.              | Passes.                                |
|       | hreadyout held low in reset breaks     |          |                                    |                                        |
|       | AHB-Lite.                              |          |                                    |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR8   | Half a handshake survives a reset of   | medium   | Each domain's reset is             | ``test=reset_sweep`` with seed 3, each |
|       | one domain. A done request raised      |          | synchronized into the other and    | reset alone and both at the minimum    |
|       | before an ``hclk`` reset sets DONE and |          | clears that domain's half of every | lengths in each of the 24 cycles after |
|       | the interrupt after it, and a start    |          | handshake. The minimum lengths     | a START and after an image's last      |
|       | acknowledged before a core reset       |          | include three cycles of the other  | beat, and ``test=resets``. Both pass.  |
|       | restarts the image in mid-record.      |          | clock (section 7.3). Built.        | Other seeds were not run.              |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR9   | No room for entropy-image rows. With   | high     | 512 entries of each pool bank are  | ``tables_at_limit`` (1,536 root        |
|       | tables filling all 4,096 entries, a    |          | reserved for entropy block rows,   | entries, full-width entropy image) and |
|       | 2,048-wide image with prefix bits 2    |          | and the software-path limit is     | ``second_at_limit`` pass in            |
|       | needs a 512-entry row that overwrites  |          | 1,536 entries in each bank         | ``test=crafted``.                      |
|       | tables.                                |          | (section 4.3). Built.              | ``tables_over_limit`` and              |
|       |                                        |          |                                    | ``second_over_limit`` take the         |
|       |                                        |          |                                    | software path in ``test=software``.    |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR10  | Odd lane count. The sizing rule picked | medium   | ``LANES`` stays 4 for the rates    | Run record "Run 001: first full        |
|       | three lanes (49,500 cells against      |          | (section 1). A lane's predictor    | synthesis", which keeps ``LANES`` at   |
|       | 53,000 for four), and a replay of one  |          | loop gives half a pixel a cycle,   | 4. Two lanes were not synthesized.     |
|       | pixel a cycle makes a copy-heavy image |          | so two lanes give at most one      | ``palette_pixel_cycles`` reads 0.87    |
|       | measure 3.00.                          |          | pixel a cycle on a 256-color       | at 4 lanes (``test=workload``).        |
|       |                                        |          | palette image with a predictor,    |                                        |
|       |                                        |          | with no room for row turns against |                                        |
|       |                                        |          | the limit of 1.00, and an odd      |                                        |
|       |                                        |          | count needs a fractional replay    |                                        |
|       |                                        |          | width. That the RTL supports 4     |                                        |
|       |                                        |          | only is a listed limitation.       |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR11  | SRAM input hold and the B0 budget. The | medium   | The A0 flow repairs macro-input    | Not covered. No clock tree, routing or |
|       | early SRAM clock shrinks at FF while   |          | hold with the B0 uncertainty of 10 | sign-off timing run is recorded, and   |
|       | the macro hold (55 ps with the derate) |          | ps, and the clock lead is not      | no B0 ECO has been made.               |
|       | does not, so about 1,800 macro inputs  |          | relied on alone (section 12).      |                                        |
|       | could each need a delay cell in B0,    |          |                                    |                                        |
|       | nearly all of its 4% of instances.     |          |                                    |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+

The review found these parts of the plan sound: the core size of about
59,000 um2 (298 x 198 um) and the fit of its columns, the gaps for tap cells,
the pins on each edge, the M7 bands, the register-to-register and port budgets,
the macro power of 28 mW, the token and residual bank rates, the AXI4 bytes a
cycle in each direction, the token field widths, the forwarding of distance-1
copies, the predictor-domain chain for unusual transform orders and the
top-right rule at the end of a row. The core size no longer holds, because the
synthesized cells are far above the plan's estimate (specification, sections 11
and 14).


2  Later review
==============================================================================

A later review of the plan, made from the requirements and the plan alone,
worked six more cases through it. Each case held for the plan. The fix of each
is built, and its coverage is listed below.

+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| Id    | Failing case                           | Severity | Fix                                | Covered by                             |
+=======+========================================+==========+====================================+========================================+
| DR12  | Far-copy data blocks side-row data on  | high     | A read is issued only when space   | The message model fails without the    |
|       | the one read channel. A 2,048-wide     |          | for all its beats is reserved, so  | rule (``messages_no_reserve``,         |
|       | image uses the predictor and long far  |          | ``m_axi_rready`` never depends on  | deadlock) and passes with it. The      |
|       | copies. Replay has filled the window   |          | replay or a lane (rule 3). Built   | bench asserts ``m_axi_rready`` high in |
|       | and waits for a lane, while the 1,024  |          | in replay (far buffer), in the     | every run. ``width_682`` under         |
|       | beats of a 4,096-pixel far copy were   |          | side rows (ring and register       | ``test=stalls`` plays                  |
|       | issued ahead with nowhere to go.       |          | queues) and in the master.         | ``far_window_2048`` (2,048 x 12, far   |
|       | ``m_axi_rready`` falls, the predictor  |          |                                    | copies of 600 to 4,096 pixels, latency |
|       | entries that the lane needs wait       |          |                                    | 48 to 96 cycles) and holds             |
|       | behind them, and the engine hangs.     |          |                                    | ``px_tready`` low while spill and side |
|       | Separate IDs do not help with one      |          |                                    | reads are open, and passes with seeds  |
|       | RREADY, and a short fixed latency      |          |                                    | 1 and 2. A full window is inferred     |
|       | hides the case.                        |          |                                    | from 300 quiet cycles of spill traffic.|
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR13  | The rows-per-bank formula overfills    | high     | Rows per bank are floor(256 /      | ``width_100`` (100 x 80, copies from   |
|       | the window when the width is not a     |          | ceil(Wc / 8)), with the near-copy  | up to 75 rows back) and ``width_682``  |
|       | multiple of eight. A 100 x 80 image    |          | limit and the spill decision       | pass in ``test=crafted``, and          |
|       | gets 2,048 / 100 = 20 rows per bank,   |          | derived from them (section 4.4 and | ``width_682`` also in ``test=stalls``. |
|       | but 20 rows of 13 words take 260 of    |          | rule 2). Built.                    |                                        |
|       | 256 words. Row 76 wraps onto row 0,    |          |                                    |                                        |
|       | and a copy at the start of row 77 with |          |                                    |                                        |
|       | distance 7,700 returns row 76, pixel   |          |                                    |                                        |
|       | 72, instead of row 0, pixel 0.         |          |                                    |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR14  | Abort waits for a tlast that has       | high     | An abort drains only the streams   | ``test=abort``, an abort after both    |
|       | passed. Both tlasts of an image are    |          | whose tlast of the latest started  | tlasts with pixels held back, an abort |
|       | accepted and the lanes are still busy  |          | image has not been accepted, and   | with no image open followed by an      |
|       | when an abort is written. The drain    |          | with no image open it drains       | image, an abort in mid-burst and an    |
|       | then waits for ever with no image      |          | nothing (section 8.1). Built in    | abort while the START crosses. The     |
|       | queued, or swallows the next one. A    |          | pass 1.                            | first abort after a core reset is      |
|       | truncated stream followed by an abort, |          |                                    | swept over every ``clk`` cycle around  |
|       | and ``ahb_hresetn`` on an idle engine, |          |                                    | the take of a queued START, and an     |
|       | do the same.                           |          |                                    | abort that took the START must not end |
|       |                                        |          |                                    | before its tlast. The sweep fails on a |
|       |                                        |          |                                    | core control that checks the quiet     |
|       |                                        |          |                                    | flags of the abort's first cycle.      |
|       |                                        |          |                                    | ``test=resets``, ``ahb_hresetn`` on    |
|       |                                        |          |                                    | the idle engine followed by an image.  |
|       |                                        |          |                                    | All pass. An abort after a truncated   |
|       |                                        |          |                                    | stream is not run.                     |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR15  | The color cache is not cleared between | high     | Before every image that uses the   | ``cache_between_images`` passes in     |
|       | images. An image leaves a nonzero      |          | cache, the insert queue and the    | ``test=crafted`` and ``test=stalls``.  |
|       | color at index 0, and the next image   |          | pending inserts are discarded and  | The replay model fails without the     |
|       | codes its first pixel 0x00000000 as    |          | all entries cleared, and lookups   | clear (``replay_no_clear``).           |
|       | cache index 0, which returns the old   |          | wait for the clear (rule 6).       |                                        |
|       | color.                                 |          | Built.                             |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR16  | A START written during or just after a | medium   | START and ABORT written while the  | ``test=resets``, a START while         |
|       | core reset is accepted and lost. The   |          | ``hclk`` half of the handshake is  | ``rst_n`` is low gets ERROR, and       |
|       | register file answers OKAY while the   |          | held clear get an ERROR response,  | STARTs repeated after the release are  |
|       | synchronized core reset still holds    |          | and ``STATUS.CORE_RESET`` is       | refused until one is taken and its     |
|       | the request clear, so no image starts  |          | driven from the same signal        | image completes. Passes. A START in    |
|       | and no event ever comes.               |          | (section 7.2). Built.              | every ``hclk`` cycle around the        |
|       |                                        |          |                                    | release is not run. START, ABORT and   |
|       |                                        |          |                                    | both, sampled at the first ``hclk``    |
|       |                                        |          |                                    | edge after ``rst_n`` falls at eight    |
|       |                                        |          |                                    | phases, get ERROR. Passes.             |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR17  | Replay falls below the lane rate on    | high     | Replay fills every pixel slot      | ``copy_length_9`` passes in            |
|       | odd-length copies. With copies of      |          | across token and row boundaries,   | ``test=crafted``, which checks the     |
|       | length 9, replay takes five cycles for |          | except in the cases listed in      | pixels only. The replay model runs two |
|       | nine pixels, because the last pixel of |          | section 3.4 (rule 9). Built.       | slots a cycle across token boundaries. |
|       | one token cannot share a cycle with    |          |                                    | lane_pixel_cycles on ``wl_lanes`` (odd |
|       | the next. Four lanes then measure 4 x  |          |                                    | lengths, 9 among them) measures 2.00   |
|       | 5 / 9 = 2.22, and replay has no spare  |          |                                    | against 2.00, nine cycles inside the   |
|       | rate to recover.                       |          |                                    | limit (specification, section 10).     |
|       |                                        |          |                                    | ``carry_between_images`` in            |
|       |                                        |          |                                    | ``test=crafted`` has the second slot   |
|       |                                        |          |                                    | read an image's first word of bank 2   |
|       |                                        |          |                                    | at the word and offset of the carry    |
|       |                                        |          |                                    | left by the image before, which must   |
|       |                                        |          |                                    | not be used. It fails on a carry       |
|       |                                        |          |                                    | select that reads bank 0's valid bit   |
|       |                                        |          |                                    | for bank 2.                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR18  | A far copy of the next image hangs the | high     | Each far job carries a tag of its  | ``far_next_image`` in ``test=crafted`` |
|       | engine. The lookahead runs into the    |          | image and starts only once that    | (two 2,048-wide images, the second     |
|       | next image while the current one still |          | image is active, and jobs queued   | opening with 4,096-pixel copies and a  |
|       | issues, and a far-copy job of the next |          | for the next image do not hold     | copy 7,000 pixels back). It hung       |
|       | image started against the current      |          | back its START (section 3.4).      | before the fix and passes now.         |
|       | image's width and spill frontier, then |          | Built.                             |                                        |
|       | held the next START forever (or read   |          |                                    |                                        |
|       | the current image's spilled row when   |          |                                    |                                        |
|       | it had one). Found by a surviving      |          |                                    |                                        |
|       | mutant of far_idle.                    |          |                                    |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+


3  Review of the RTL
==============================================================================

A reading of the RTL found DR19, and the bench confirmed it. DR20 is a timing
fault of the placed block. The bench found DR21. All three are fixed as listed.

+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| Id    | Failing case                           | Severity | Fix                                | Covered by                             |
+=======+========================================+==========+====================================+========================================+
| DR19  | Palette lookups ran ahead of the       | high     | The side rows grant a palette      | ``palette_tiny`` and ``palette_late``  |
|       | palette. Pass 1 started decoding at    |          | lookup only once the image they    | in ``test=crafted`` pass with all 17   |
|       | the PALETTE header of the table        |          | work on owns the palette and every | beats right, against 4 and 17 wrong    |
|       | stream, and no unit held a lane's      |          | entry below its palette size is    | before the fix, and every bench run    |
|       | lookup until its color had been        |          | written (specification, section    | ends in ``BENCH PASS``. The figures    |
|       | written to the side rows. A small      |          | 4.5 and rule 12). A lookup waiting | stay at 2.00, 2.00 and 0.87. No bench  |
|       | palette image therefore took the       |          | alone then still gave 0x00000000   | case aborts an image with its palette  |
|       | colors that earlier images left in the |          | in ``palette_tiny``, because the   | half loaded. A one-off run outside the |
|       | palette words. The fault showed with   |          | table loader reset the entry       | bench aborted ``palette_256`` after    |
|       | both streams at full rate. In          |          | number at the PALETTE header while | its 11th entry (the loader in the      |
|       | ``palette_tiny`` the 5 x 1 image with  |          | the last palette's words still     | PALETTE record) and after its 41st     |
|       | four colors, whose palette follows the |          | waited for the side rows (entry 2  | (pass 1 done), and ``palette_4``,      |
|       | 3 x 1 image's, got 0x00000000 for its  |          | of the four-color image was        | ``palette_256`` and ``palette_tiny``   |
|       | pixels 0 to 2 (indices 3, 2 and 3)     |          | written at index 255). The number  | then passed.                           |
|       | instead of 0x32833106, 0x536E95DF and  |          | now restarts at the record's first |                                        |
|       | 0x32833106, while pixel 3 (index 0)    |          | word as it enters the two-color    |                                        |
|       | was right (beat at cycle 132,669 of    |          | stage. A PALETTE record with fewer |                                        |
|       | ``test=crafted``). The 9 x 1 image     |          | colors than the palette size is    |                                        |
|       | after it got the four-color image's    |          | not checked and holds the image's  |                                        |
|       | colors. With the table stream held,    |          | lookups until an ABORT. Built.     |                                        |
|       | every beat of ``palette_late`` was     |          |                                    |                                        |
|       | wrong. Its first image (4 x 1, 256     |          |                                    |                                        |
|       | colors, index 255 at pixel 0) got      |          |                                    |                                        |
|       | 0x300A65CC instead of 0xA0C9E603 at    |          |                                    |                                        |
|       | pixel 0 (cycle 133,230). The image     |          |                                    |                                        |
|       | still ended with DONE, and BUSY fell,  |          |                                    |                                        |
|       | while its palette words waited in the  |          |                                    |                                        |
|       | table stream.                          |          |                                    |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR20  | The lanes' busy flag fails setup. Each | high     | Each lane's busy register also     | Assertions in the lanes, the pixel     |
|       | lane's flag was an OR of its stage     |          | holds the residual taken and the   | output and replay run in every bench   |
|       | valids and passed the pixel output on  |          | active image of the cycle before,  | run. All runs pass, with figures of    |
|       | its way to replay's image start and    |          | and the pixel output's quiet       | 2.00, 2.00 and 0.87. The lane flag     |
|       | the core control's quiet flags. In     |          | register drops for a pixel taken   | without the active image fails in      |
|       | placement run 010 the start reached    |          | or an image started, so a flag     | ``test=workload`` (lane 1), the quiet  |
|       | replay's image registers at 1,139 ps   |          | never reads idle over work         | register without its two terms fails   |
|       | against 886, and the quiet flag the    |          | (section 3.8). Replay loads the    | in every run, a start that ignores the |
|       | core control at 1,021 ps against 881.  |          | image state one cycle after its    | lanes fails the image-start assertion  |
|       | A flag taken from a register instead   |          | start decision. Built.             | in ``test=crafted`` and                |
|       | reads one cycle old, so a lane that    |          |                                    | ``test=stalls``, and a two-cycle       |
|       | takes a residual or asks for a         |          |                                    | ``image_cfg_valid`` fails in every     |
|       | row-above word in that cycle reads     |          |                                    | run. Two changes pass every run, and   |
|       | idle, and an image can start, or an    |          |                                    | no bench case can fail on them,        |
|       | abort end, while the lane still holds  |          |                                    | because neither reaches a port. A lane |
|       | work.                                  |          |                                    | flag without the residual term reads   |
|       |                                        |          |                                    | idle only in the abort's second cycle, |
|       |                                        |          |                                    | when the window hands a residual to an |
|       |                                        |          |                                    | empty lane whose image the abort has   |
|       |                                        |          |                                    | ended. The lane's clear drops that     |
|       |                                        |          |                                    | residual in the same cycle, so the     |
|       |                                        |          |                                    | flag never reads idle over held work,  |
|       |                                        |          |                                    | and the abort can end at most one      |
|       |                                        |          |                                    | cycle sooner, for which section 8.1    |
|       |                                        |          |                                    | sets no limit. ``image_active`` raised |
|       |                                        |          |                                    | at the load would stop replay's clock  |
|       |                                        |          |                                    | only at a start with replay's queue    |
|       |                                        |          |                                    | empty. The token buffer passes an      |
|       |                                        |          |                                    | image's control tokens on only with    |
|       |                                        |          |                                    | the rest of its first bank, so the     |
|       |                                        |          |                                    | first pixel entry always sits in the   |
|       |                                        |          |                                    | queue behind the START. In a copy of   |
|       |                                        |          |                                    | the RTL outside the bench, printing    |
|       |                                        |          |                                    | each of these conditions, the 12 runs  |
|       |                                        |          |                                    | made 420 image loads, each with 1 to 8 |
|       |                                        |          |                                    | queue entries, and an abort swept over |
|       |                                        |          |                                    | 301 cycles of ``width_100`` handed 7   |
|       |                                        |          |                                    | such residuals. With the change, every |
|       |                                        |          |                                    | one of those aborts ended in the same  |
|       |                                        |          |                                    | cycle as without it, and every run     |
|       |                                        |          |                                    | still passed. No placed run has been   |
|       |                                        |          |                                    | made since.                            |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR21  | Abort while a pixel beat waits. In     | high     | An abort that drops the second     | The abort at an image boundary in      |
|       | ``test=abort``, ``px_tready`` was held |          | queue entry also moves the write   | ``test=abort`` failed at its first     |
|       | low with the last beat of the first    |          | pointer off the entry on the port, | step before the fix and passes all     |
|       | image of ``cache_between_images``      |          | so the waiting beat stays until it | eight steps after it, and every bench  |
|       | (lane 3, row 3) on the port and the    |          | is taken and an emptied queue      | run ends in ``BENCH PASS``.            |
|       | second image taken, and the ABORT      |          | keeps its pointers equal. Built.   |                                        |
|       | reached the core in the hold. Seven    |          |                                    |                                        |
|       | cycles after the ABORT write the beat  |          |                                    |                                        |
|       | on the port became all zeros with      |          |                                    |                                        |
|       | ``px_tvalid`` still high (cycle        |          |                                    |                                        |
|       | 10,372), and that beat was taken when  |          |                                    |                                        |
|       | ``px_tready`` rose. The next decode of |          |                                    |                                        |
|       | the case got wrong lane-3 beats and    |          |                                    |                                        |
|       | ended only one of its two images.      |          |                                    |                                        |
|       | Interface section 7 requires the       |          |                                    |                                        |
|       | offered beat to stay until it is       |          |                                    |                                        |
|       | taken.                                 |          |                                    |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR22  | Static drop of 15.1% on VDD and 9.3%   | high     | M8 straps at 10.8 um pitch between | Own analysis on run 013's placement:   |
|       | on VSS (run 014). pdngen left out the  |          | the M6 pairs, so every crossing    | 1.93% and 2.06%                        |
|       | M5 to M8 stacks on 7 of the 13 M8      |          | outside a band gets its stack, M7  | (runs/015_power_grid.rst). The ir      |
|       | straps of each net where an M6 strap   |          | bands over macro bodies, M9 straps | check needs a routed layout and has    |
|       | ran close by, put none under the M7    |          | of both rails near both edges, M6  | not run on the new grid.               |
|       | bands over the decoder and port        |          | straps 0.576 um wide               |                                        |
|       | channels, and the M8 mesh stopped      |          | (specification, section 12).       |                                        |
|       | about 10 um short of the west and east |          | Built.                             |                                        |
|       | edges, so 86 mV of the VDD drop lay in |          |                                    |                                        |
|       | the M5 and M6 straps.                  |          |                                    |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR23  | Hand-off views. The LEF abstract       | medium   | The LEF opens M7 over the          | scripts/check_abstract.py fails the    |
|       | obstructed M7 over the whole outline,  |          | database's bands, the views are    | view on a LEF that obstructs a band or |
|       | bands included, and the Liberty views  |          | written from a copy of the func    | opens M7 too wide, checked on run      |
|       | were written from the func SDC with a  |          | SDC without driving cells, and an  | 014's old LEF. Views rebuilt from run  |
|       | BUFx4 driving cell on every input,     |          | SDC is written for each mode       | 014's database.                        |
|       | clock ports among them, which added 47 |          | (flow/handoff.tcl).                |                                        |
|       | ps to the clock insertion at SS. Only  |          |                                    |                                        |
|       | the func SDC was written.              |          |                                    |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR24  | ECO routing re-laid the block. A       | high     | Extraction runs in a session of    | The B0 trial's route read 3,702        |
|       | session that extracted with OpenRCX    |          | its own that writes only the SPEF  | violations at 20% of its first pass    |
|       | and then saved its database had every  |          | (eco/b0_extract.tcl and the        | after the change                       |
|       | net's wires rewritten, so the closing  |          | closing stage).                    | (runs/014b_b0_trial.rst). No ECO route |
|       | stage's and the B0 ECO's detailed      |          |                                    | has yet run to the end.                |
|       | routes read about 2.1 million          |          |                                    |                                        |
|       | violations at 20% of their first pass  |          |                                    |                                        |
|       | and ran out of memory or were stopped. |          |                                    |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR25  | A PALETTE record whose count differed  | medium   | Error 7 for a count other than the | error_palette_short,                   |
|       | from the IMAGE record's palette size   |          | palette size, a PALETTE record on  | error_palette_long and                 |
|       | was not checked, so the image's        |          | an image without a palette         | error_palette_unused in test=corrupt   |
|       | lookups waited until an ABORT, and a   |          | included (specification, section   | fail on the RTL without the check (6   |
|       | stray palette could stay pending for   |          | 5.2). Built.                       | errors) and pass with it.              |
|       | the next palette image.                |          |                                    |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR26  | Long clock wires. The split step puts  | high     | A repeater step on every clock net | Run 016's clock stage: worst clock pin |
|       | a copy of a driver beside it and never |          | with a pin over 45 ps (estimated,  | 49.5 ps estimated (run 015: 128.7 ps), |
|       | splits a net with one load, so far     |          | SS): a BUFx12 half way to the      | at the cost of register skew (128.3    |
|       | leaves still saw the whole wire: run   |          | loads beyond 30 um, one for each   | ps). Not yet routed.                   |
|       | 015's sign-off read 6 clock pins over  |          | side (flow/clock_balance.tcl),     |                                        |
|       | 100 ps at SS (worst 135.4 ps) and 52   |          | after the split step and after the |                                        |
|       | over 60 ps. The stage reported the     |          | SRAM buffers. Built.               |                                        |
|       | slew at register clock pins only,      |          |                                    |                                        |
|       | which read 53.9 ps.                    |          |                                    |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR27  | Port delays count from the register    | medium   | The closing stage and the B0       | On run 015's closed database the       |
|       | nearest the mean clock arrival, which  |          | scripts read the SPEF ahead of the | reference moved and setup stayed at    |
|       | the SDC picks when it is read. The     |          | constraints, as sign-off picks the | -14.6 ps, as sign-off reads it. On run |
|       | flow read the constraints before any   |          | register on extracted wires. The   | 016's global routes the second read    |
|       | wire was estimated, so on run 016's    |          | clock stage reads them once its    | moved the reference from 24.6 ps after |
|       | global routes the reference clocked 96 |          | tree is estimated, and the route   | the mean to 0.1 ps before it, and the  |
|       | ps after the mean and the port paths   |          | stage again on the global routes   | worst port setup from -35.3 ps to -9.2 |
|       | read -111.6 ps.                        |          | before its repair. Built.          | ps (runs/017). The route stage has not |
|       |                                        |          |                                    | run with it.                           |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR28  | Data nets over the transition limit    | medium   | Far-load buffers for flip-flop and | 14 buffers cleared 72 of the 78 pins   |
|       | that a flip-flop or a port drives: the |          | port nets, and setup repair with   | on run 015's closed database           |
|       | closing stage keeps flip-flop masters  |          | 10 ps of margin, in the closing    | (placement estimates). Not yet in a    |
|       | and cannot size a port, so 72 data     |          | stage (flow/close.tcl). Built.     | routed run.                            |
|       | pins stayed over 100 ps on run 015 (up |          |                                    |                                        |
|       | to 115 ps), and setup lost 14.7 ps     |          |                                    |                                        |
|       | between the repaired database and its  |          |                                    |                                        |
|       | route.                                 |          |                                    |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR29  | Far clock leaves. The tree builder     | high     | A far leaf buffer is hung on the   | Run 017's clock stage on run 016's     |
|       | fills its lowest branches by count, so |          | nearest branch of its own domain   | placement: register skew 56.3 ps,      |
|       | a leaf buffer could hang up to 167 um  |          | with about the same arrival. The   | latest sink 560.6 ps at SS on          |
|       | from its branch (109 of 1,074 over 60  |          | root buffer goes in ahead of       | placement estimates, both still over   |
|       | um in run 016). The repeaters on those |          | balancing, a net takes one late    | the targets. Not yet routed.           |
|       | wires came after the leaf step, and 83 |          | leaf a round, and the leaf step    |                                        |
|       | registers arrived at 522 to 587 ps at  |          | runs again after the SRAM buffers  |                                        |
|       | SS against a target of 477 ps (skew    |          | and the last repeaters             |                                        |
|       | 128.3 ps).                             |          | (flow/clock_balance.tcl). Built.   |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR30  | The closing route stopped with         | medium   | After the first such stop every    | Run 016 routed clean in 88 minutes,    |
|       | DRT-1231 on pins of untouched scan     |          | signal net loses its wires and the | but setup fell from +10.0 to -29.2 ps  |
|       | nets, one pin an attempt, 6 to 40      |          | block is routed from its guides    | and 97 data pins rose over 100 ps.     |
|       | minutes in (run 016: three attempts,   |          | (flow/close.tcl). Built.           |                                        |
|       | then the stage gave up).               |          |                                    |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR31  | SRAM setup uncertainty. flow.sdc gives | high     | flow.sdc sets the clk setup        | Run 016's final stage run again with   |
|       | the SRAM clock pins a hold uncertainty |          | uncertainty of 28 ps on the same   | the fix (6ffdd73): sign-off's slack    |
|       | of 10 ps as a pin setting, which       |          | pins; the final stage's swap       | check passes, setup +10.2 ps at SS,    |
|       | replaces the clock's for those pins,   |          | session sets it too                | hold +1.9 ps at FF.                    |
|       | so every path into an SRAM had no      |          | (flow/vt_swap.tcl), for databases  |                                        |
|       | setup uncertainty in the flow: run     |          | built before the fix. Built.       |                                        |
|       | 016's swap session read +19.9 ps on a  |          |                                    |                                        |
|       | path that sign-off read at -8.1 ps     |          |                                    |                                        |
|       | (pool bank 1 to pool bank 0, 28 ps     |          |                                    |                                        |
|       | apart).                                |          |                                    |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR32  | Swaps on a routed database.            | medium   | The final stage swaps with         | Run 016: setup -29.2 -> +10.1 ps on    |
|       | repair_timing stopped with a           |          | OpenSTA's replace_cell and stops   | the flow's timing, data pins over 100  |
|       | segmentation fault in the global       |          | if any net loses its wires         | ps 97 -> 36, no wire changed; sign-off |
|       | router's callback on the routed        |          | (flow/swap.tcl, flow/vt_swap.tcl). | -8.1 ps on 2 endpoints (DR31).         |
|       | database, and inside an incremental    |          | Built.                             |                                        |
|       | global route took the wires off the    |          |                                    |                                        |
|       | nets of the cells it swapped (69 nets  |          |                                    |                                        |
|       | after 26 swaps).                       |          |                                    |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR33  | Transition after the swaps. The swap   | medium   | The final stage's transition       | Run 016 (91d1699): 22 flip-flops one   |
|       | session keeps flip-flops on their Vt,  |          | session swaps the flip-flops that  | Vt faster, 10 buffers, 20 nets routed  |
|       | and of run 016's 36 data pins over 100 |          | drive a pin over 95 ps (a scan     | again with no violation; data pins     |
|       | ps, 30 lay on the nets of six LVT scan |          | flip-flop's Vt twin has the same   | over 100 ps 36 -> 0 on the flow's      |
|       | flip-flops; the other six were long    |          | footprint and pins) and buffers    | extraction, setup +10.1 ps, hold +0.6  |
|       | wires of SLVT drivers (up to 151 ps)   |          | the far loads of nets still over   | ps at FF.                              |
|       | and one input port's net, which no     |          | 97 ps, then routes them            |                                        |
|       | swap can speed.                        |          | (flow/slew.tcl). Built.            |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR34  | DRT-1231 without a new neighbour. The  | medium   | B0 legalization pads new and       | Open: the route from guides costs      |
|       | B0 route of run 016 (final stage of    |          | resized cells by a site each side; | about 90 minutes and takes back setup  |
|       | 91d1699) stopped in its third pass at  |          | the route falls back to the guides | margin, which eco/b0_setup.tcl must    |
|       | ``u_color_cache.pending_value[450]``'s |          | after the first stop               | recover. The cause inside the router   |
|       | SE pin, as on the database of 6ffdd73, |          | (eco/b0_route.tcl).                | is not traced.                         |
|       | with no new or resized cell within 3   |          |                                    |                                        |
|       | um of it: every such stop so far was a |          |                                    |                                        |
|       | scan pin of an unchanged flip-flop.    |          |                                    |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR35  | Spill values of a queued image. Core   | high     | Each image carries its spill base  | ``spill_queued`` in ``test=ahb``. On   |
|       | control held one spill base and pitch, |          | and pitch as two control tokens    | 9fce622 it wrote at 0x30000000,        |
|       | which replay copied when it started an |          | (section 5.1), which replay loads  | outside its region, and ended with     |
|       | image, so an image waiting in the      |          | with the image's other fields.     | ERROR. Passes.                         |
|       | token buffer while pass 1 took the     |          | Built.                             |                                        |
|       | next START spilled with that START's   |          |                                    |                                        |
|       | SPILL_BASE and SPILL_PITCH, over       |          |                                    |                                        |
|       | another image's region.                |          |                                    |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR36  | Side rows past row 16,383. The side-   | high     | The row sums are 15 bits in the    | ``tall_predictor`` (1 x 16,384) and    |
|       | row fetchers formed the row after a    |          | side rows and the predictor.       | ``tall_cross`` (2 x 16,381) in         |
|       | lane's last row in 14 bits, so from    |          | Built.                             | ``test=software``. On 9fce622 both     |
|       | row 16,380 on the sum wrapped and a    |          |                                    | read past their side images and ended  |
|       | fetcher read the block row after the   |          |                                    | with ERROR. Pass.                      |
|       | last. The predictor's row check        |          |                                    |                                        |
|       | wrapped the same way.                  |          |                                    |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR37  | START at the fall of rst_n. The core   | medium   | The hclk copy of the core reset    | ``test=resets``: START, ABORT and both |
|       | reset reached the register file        |          | asserts at once and releases       | at eight fall phases get ERROR. On     |
|       | through a plain two-flop synchronizer, |          | through two flip-flops (section    | 9fce622 all 24 got OKAY. Passes.       |
|       | so a START or ABORT sampled at the     |          | 7.2). Built.                       |                                        |
|       | first hclk edges after rst_n fell got  |          |                                    |                                        |
|       | OKAY and was lost.                     |          |                                    |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR38  | Lane rate on copies within the row.    | high     | Replay reads take the bank over a  | ``test=workload`` fails a figure over  |
|       | Replay filled two slots a cycle, the   |          | landing write, which the window    | its limit. ``wl_lanes``: span 5,223    |
|       | lanes' rate, so each slot lost to a    |          | defers; a bank may start one row   | cycles (2.04) on 9fce622, 5,123 (2.00) |
|       | second word of one bank, a read held   |          | more than it holds behind its      | now. Three other draws of its          |
|       | for a landing write or far data not    |          | lane; the next copy's first word   | generator and four of a second one     |
|       | yet in was never made up, and the      |          | is read ahead into a spare         | give 5,121 to 5,124 (runs/018).        |
|       | lanes lost about 9 cycles at each row  |          | register; the far buffer holds 64  |                                        |
|       | turn. wl_lanes with copies at          |          | pixels and the token queue 16. A   |                                        |
|       | distances 1 to 64 measured 2.04.       |          | lane reads its next row's first    |                                        |
|       |                                        |          | word ahead (sections 3.4, 3.5).    |                                        |
|       |                                        |          | Built.                             |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR39  | Congestion of the mended netlist. With | high     | Each bank's port logic selects its | Global route of the placed database    |
|       | 16% more cells in the same die, the    |          | pixels at the bank and only the    | (make judge-route): run 019, 51        |
|       | global route of run 018 needed all 30  |          | selected pixels are kept through   | overflows, 2.65 m, -532.2 ps; run      |
|       | congestion iterations, detoured wires  |          | synthesis, so a bank sends 96 bits | 020, no overflow, 2.38 m, -122.7       |
|       | to 2.69 m (run 016: 2.15 m) and read   |          | into the die, not its word         | ps (runs/021). A 35 um channel         |
|       | -543.4 ps of setup on its global       |          | (178e16e). The placer still puts   | also removed the overflows (runs       |
|       | routes (-39.5 ps after the tree). On   |          | banks 0 and 2's port registers     | 020c, 021) but with more wire and      |
|       | run 019's placement the overflows lie  |          | west of their macros and bank 1's  | worse slack than run 020, so the       |
|       | at the mouth of the port channel       |          | below the mouth; a placement       | channel stays 25 um. Run 023 (RTL of   |
|       | between the south residual banks, and  |          | group for them failed legalization | DR40): no overflow, 2.52 m. Open       |
|       | the window's 2,048 capture and spare   |          | (runs/021, sec. 2). Routability    | until a detailed route has no          |
|       | registers lie outside the channels.    |          | rounds, priority for critical nets | violation.                             |
|       |                                        |          | and layer assignment by resistance |                                        |
|       |                                        |          | had left the overflows (runs/019). |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+
| DR40  | Read-ahead behind a skipped entry.     | high     | A copy behind a skipped entry is   | ``copy_after_skip`` in                 |
|       | Replay read a copy's first source      |          | read ahead from distance 23, one   | ``test=crafted``: 22 copies behind     |
|       | word ahead from distance 22 also       |          | more than without (section 3.4).   | a skipped entry and 22 at the          |
|       | when the copy followed a skipped       |          | Built (e47e420).                   | bound's edges. On 14a5add 174          |
|       | one-pixel literal or cache entry,      |          |                                    | wrong beats, passes now, and           |
|       | whose pixel the bound did not          |          |                                    | ``lane_pixel_cycles`` stays 2.00       |
|       | count. At two pixels a cycle the       |          |                                    | (span 5,123 cycles).                   |
|       | read then came 5 cycles after the      |          |                                    |                                        |
|       | issue of the word's last pixel and     |          |                                    |                                        |
|       | returned the word's old contents.      |          |                                    |                                        |
+-------+----------------------------------------+----------+------------------------------------+----------------------------------------+

DR22 to DR25 were found after run 014's sign-off: DR22 by tracing its drop
by layer, DR23 in the hand-off views, DR24 in the closing and B0 ECO routes,
and DR25 from the specification's list of unchecked records. DR26 to DR28
were found in run 015's sign-off and run 016's global route, and DR29 in a
trace of run 016's clock tree, register by register. DR30 was found in
run 016's closing stage, DR31 in run 016's sign-off, by reading its one
failing path in the flow's timing, DR32 in run 016's final stage, DR33
in the transition report of run 016's sign-off, and DR34 in B0's route on
run 016. DR35 to DR38 were found in simulation of the RTL of 9fce622,
DR39 in the global route of run 018, and DR40 in simulation of the RTL of
14a5add.
