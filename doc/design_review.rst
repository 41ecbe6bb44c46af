.. ============================================================================
.. design_review.rst
.. Review findings and their coverage
.. ============================================================================

==============================================================================
Buddleia-WLD design review
==============================================================================

The plan of Buddleia-WLD was reviewed before any design work by reviewers who
had no part in it and who had only the requirements and the plan. They worked
concrete cases through it step by step, recomputed its budgets and reported only
faults that they could show, each with its failing case. The plan was then
fixed. Later changes to the architecture get the same review.

Sections and rules named below are those of the Buddleia-WLD specification.
Bench runs are named by their plusargs (``test=workload``) and bench cases by
their folders under ``tests/cases/``. No result of these runs and
cases is recorded at this version of the table, so the last column gives the
planned coverage.


1  Review of the plan
==============================================================================

The faults found in the plan are listed below.

+-------+----------------------------------------+----------+----------------------------------+------------------------------------+
| Id    | Failing case                           | Severity | Fix                              | Covered by                         |
+=======+========================================+==========+==================================+====================================+
| DR1   | Lane stagger. At two pixels a cycle on | high     | Every lane takes the row above   | ``test=workload``,                 |
|       | a 2,048-wide image, row r+1 starts     |          | from the previous-row memory,    | lane_pixel_cycles on               |
|       | 1,024 cycles after row r, so each lane |          | reading the word above it and    | ``tests/cases/wl_copy_2048``.      |
|       | trails the one ahead by 512 pixels.    |          | writing its finished word back   | ``test=crafted`` with every        |
|       | Short links between lanes cannot span  |          | in place (specification, section | predictor mode at widths 2,048 and |
|       | that, and a copy-heavy image measures  |          | 3.5 and rule 7).                 | 17 (``tests/cases/predictor_modes_ |
|       | 3.00 cycles a pixel a lane.            |          |                                  | 2048``, ``tests/cases/predictor_mo |
|       |                                        |          |                                  | des_17``).                         |
+-------+----------------------------------------+----------+----------------------------------+------------------------------------+
| DR2   | Second-level codes. With a 10-bit      | high     | Root tables in pool bank 0 and   | ``test=workload``, symbol_cycles   |
|       | cache the green alphabet has 1,304     |          | second-level tables in bank 1,   | on ``tests/cases/wl_literal_codes1 |
|       | symbols, so codes longer than the root |          | which is read at the second edge | 5``. ``tests/cases/code_lengths``, |
|       | table are certain. At two loop passes  |          | of the same two-cycle loop       | with a code of every length from 1 |
|       | each, 5% long codes give 2.10 cycles a |          | (section 3.2).                   | to 15.                             |
|       | symbol.                                |          |                                  |                                    |
+-------+----------------------------------------+----------+----------------------------------+------------------------------------+
| DR3   | Color-cache bank conflicts. A run of   | high     | Pending-insert buffers that      | ``tests/cases/cache_run`` (a long  |
|       | one color, or a two-color dither whose |          | merge inserts to one index, and  | distance-1 run with the cache on), |
|       | hashes share a bank, sends both        |          | no new insert of a cache hit     | ``tests/cases/dither_bank`` (two   |
|       | inserts of every cycle to one          |          | whose hash equals its own index  | colors chosen to share a bank),    |
|       | single-port bank. Replay falls to one  |          | (rule 5).                        | ``tests/cases/cache_same_cycle``   |
|       | pixel a cycle and the lane figure to   |          |                                  | (a hit on the pixel inserted in    |
|       | 4.00.                                  |          |                                  | the same cycle).                   |
+-------+----------------------------------------+----------+----------------------------------+------------------------------------+
| DR4   | Narrow images. At width 16 a copy from | medium   | Each bank keeps as many rows as  | ``tests/cases/narrow_16x16``, with |
|       | four rows up is far and waits about 32 |          | fit, and the near-copy limit is  | copies from up to 500 pixels back. |
|       | cycles for a spill write and read, so  |          | set for each image (section 4.4  | The bench checks that no read is   |
|       | the lanes idle and a row takes about   |          | and rule 2, as corrected by      | issued on ``m_axi_``.              |
|       | four times too long.                   |          | DR13).                           |                                    |
+-------+----------------------------------------+----------+----------------------------------+------------------------------------+
| DR5   | Palette port. On a 256-color image     | high     | On palette images each lane      | ``test=workload``,                 |
|       | with a predictor, palette reads fill   |          | takes its predictor and          | palette_pixel_cycles on ``tests/ca |
|       | the single side-row port, and ring     |          | cross-color entries through a    | ses/wl_palette_predictor``.        |
|       | reads and writes add about 1/16 and    |          | queue filled from the shared     |                                    |
|       | 1/64 of a cycle a pixel, giving 1.08   |          | buffer, and the port serves the  |                                    |
|       | against 1.00.                          |          | palette alone (section 4.2).     |                                    |
+-------+----------------------------------------+----------+----------------------------------+------------------------------------+
| DR6   | Core reset in mid-burst. Clearing the  | high     | ``rst_n`` is the ARESETn of      | ``test=resets``, ``rst_n`` in      |
|       | master's counters leaves the shared    |          | every AXI4 and AXI4-Stream link, | mid-burst with the link models     |
|       | buffer owed W beats and holding R and  |          | so the partners reset with it.   | reset too, then a clean image.     |
|       | B beats, and the input streams stop    |          | The engine's own recovery is an  | ``test=abort``, an abort in        |
|       | mid-image, so the next burst and the   |          | abort, which completes bursts    | mid-burst checked against the      |
|       | next image are misframed.              |          | and drains inputs (sections 7.2  | shared-buffer model's beat counts. |
|       |                                        |          | and 8.1).                        |                                    |
+-------+----------------------------------------+----------+----------------------------------+------------------------------------+
| DR7   | First AHB-Lite access after reset      | high     | ``ahb_hresetn`` is synchronous   | ``test=ahb``, a read and a write   |
|       | lost. Behind a two-stage synchronizer  |          | to ``hclk`` and used directly,   | in the first cycle after           |
|       | the address phases one and two cycles  |          | and ``ahb_hreadyout`` is high in | ``ahb_hresetn`` rises.             |
|       | after release are cleared, and an      |          | reset (section 7.2).             |                                    |
|       | hreadyout held low in reset breaks     |          |                                  |                                    |
|       | AHB-Lite.                              |          |                                  |                                    |
+-------+----------------------------------------+----------+----------------------------------+------------------------------------+
| DR8   | Half a handshake survives a reset of   | medium   | Each domain's reset is           | ``test=resets``, each reset alone  |
|       | one domain. A done request raised      |          | synchronized into the other and  | at its minimum length in every     |
|       | before an ``hclk`` reset sets DONE and |          | clears that domain's half of     | cycle of a start and a done        |
|       | the interrupt after it, and a start    |          | every handshake. The minimum     | transfer.                          |
|       | acknowledged before a core reset       |          | lengths include three cycles of  |                                    |
|       | restarts the image in mid-record.      |          | the other clock (section 7.3).   |                                    |
+-------+----------------------------------------+----------+----------------------------------+------------------------------------+
| DR9   | No room for entropy-image rows. With   | high     | 512 entries of each pool bank    | ``tests/cases/pool_limit`` (1,536  |
|       | tables filling all 4,096 entries, a    |          | are reserved for entropy block   | entries in each bank with a        |
|       | 2,048-wide image with prefix bits 2    |          | rows, and the software-path      | full-width entropy image),         |
|       | needs a 512-entry row that overwrites  |          | limit is 1,536 entries in each   | ``tests/cases/pool_over`` (1,537   |
|       | tables.                                |          | bank (section 4.3).              | root entries, software path).      |
+-------+----------------------------------------+----------+----------------------------------+------------------------------------+
| DR10  | Odd lane count. The sizing rule picked | medium   | ``LANES`` is even, 2 or 4        | Trial synthesis record in runs/,   |
|       | three lanes (49,500 cells against      |          | (section 1).                     | cells at ``LANES`` 2 and 4.        |
|       | 53,000 for four), and a replay of one  |          |                                  |                                    |
|       | pixel a cycle makes a copy-heavy image |          |                                  |                                    |
|       | measure 3.00.                          |          |                                  |                                    |
+-------+----------------------------------------+----------+----------------------------------+------------------------------------+
| DR11  | SRAM input hold and the B0 budget. The | medium   | The A0 flow repairs macro-input  | A0 sign-off timing run, hold at FF |
|       | early SRAM clock shrinks at FF while   |          | hold with the B0 uncertainty of  | at macro inputs with 10 ps         |
|       | the macro hold (55 ps with the derate) |          | 10 ps, and the clock lead is not | uncertainty. B0 ECO record of the  |
|       | does not, so about 1,800 macro inputs  |          | relied on alone (section 12).    | instances touched.                 |
|       | could each need a delay cell in B0,    |          |                                  |                                    |
|       | nearly all of its 4% of instances.     |          |                                  |                                    |
+-------+----------------------------------------+----------+----------------------------------+------------------------------------+

The review found these parts of the plan sound: the core size of about
59,000 um2 (298 x 198 um) and the fit of its columns, the gaps for tap cells,
the pins on each edge, the M7 bands, the register-to-register and port budgets,
the macro power of 28 mW, the token and residual bank rates, the AXI4 bytes a
cycle in each direction, the token field widths, the forwarding of distance-1
copies, the predictor-domain chain for unusual transform orders and the
top-right rule at the end of a row.


2  Later review
==============================================================================

A later review of the plan, made from the requirements and the plan alone,
worked six more cases through it. Each case held for the plan, and each is
fixed in the specification as listed below.

+-------+----------------------------------------+----------+----------------------------------+------------------------------------+
| Id    | Failing case                           | Severity | Fix                              | Covered by                         |
+=======+========================================+==========+==================================+====================================+
| DR12  | Far-copy data blocks side-row data on  | high     | A read is issued only when space | ``tests/cases/far_copy_side``      |
|       | the one read channel. A 2,048-wide     |          | for all its beats is reserved,   | under ``test=stalls``, with a long |
|       | image uses the predictor and long far  |          | so ``m_axi_rready`` never        | shared-buffer latency and          |
|       | copies. Replay has filled the window   |          | depends on replay or a lane      | ``px_tready`` held low. A bench    |
|       | and waits for a lane, while the 1,024  |          | (rule 3).                        | assertion that ``m_axi_rready`` is |
|       | beats of a 4,096-pixel far copy were   |          |                                  | high outside reset. The message    |
|       | issued ahead with nowhere to go.       |          |                                  | model.                             |
|       | ``m_axi_rready`` falls, the predictor  |          |                                  |                                    |
|       | entries that the lane needs wait       |          |                                  |                                    |
|       | behind them, and the engine hangs.     |          |                                  |                                    |
|       | Separate IDs do not help with one      |          |                                  |                                    |
|       | RREADY, and a short fixed latency      |          |                                  |                                    |
|       | hides the case.                        |          |                                  |                                    |
+-------+----------------------------------------+----------+----------------------------------+------------------------------------+
| DR13  | Rows per bank overfill the window when | high     | ``rows_per_bank = floor(256 /    | ``tests/cases/width_100`` (100 x   |
|       | the width is not a multiple of eight.  |          | ceil(Wc / 8))``, with the        | 80 with that copy),                |
|       | At 100 x 80 the old rule gives 2,048 / |          | near-copy limit and the spill    | ``tests/cases/width_682``.         |
|       | 100 = 20 rows per bank, but 20 rows of |          | decision derived from it         |                                    |
|       | 13 words take 260 of 256 words. Row 76 |          | (section 4.4 and rule 2).        |                                    |
|       | wraps onto row 0, and a copy at the    |          |                                  |                                    |
|       | start of row 77 with distance 7,700    |          |                                  |                                    |
|       | returns row 76, pixel 72, instead of   |          |                                  |                                    |
|       | row 0, pixel 0.                        |          |                                  |                                    |
+-------+----------------------------------------+----------+----------------------------------+------------------------------------+
| DR14  | Abort waits for a tlast that has       | high     | An abort drains only the streams | ``test=abort``, an abort after     |
|       | passed. Both tlasts of an image are    |          | whose tlast of the latest        | both tlasts with and without a     |
|       | accepted and the lanes are still busy  |          | started image has not been       | queued image, an abort after a     |
|       | when an abort is written. The drain    |          | accepted, and with no image open | truncated stream, and              |
|       | then waits for ever with no image      |          | it drains nothing (section 8.1). | ``ahb_hresetn`` on an idle engine  |
|       | queued, or swallows the next one. A    |          |                                  | followed by an image.              |
|       | truncated stream followed by an abort, |          |                                  |                                    |
|       | and ``ahb_hresetn`` on an idle engine, |          |                                  |                                    |
|       | do the same.                           |          |                                  |                                    |
+-------+----------------------------------------+----------+----------------------------------+------------------------------------+
| DR15  | The color cache is not cleared between | high     | Before the first pixel of every  | ``tests/cases/cache_two_images``,  |
|       | images. An image leaves a nonzero      |          | image that uses the cache, the   | two images in one run, the second  |
|       | color at index 0, and the next image   |          | pending inserts are discarded    | starting with a cache token for    |
|       | codes its first pixel 0x00000000 as    |          | and the entries cleared, and     | index 0.                           |
|       | cache index 0, which returns the old   |          | replay waits for it (rule 6).    |                                    |
|       | color.                                 |          |                                  |                                    |
+-------+----------------------------------------+----------+----------------------------------+------------------------------------+
| DR16  | A START written during or just after a | medium   | START and ABORT written while    | ``test=resets``, a START in every  |
|       | core reset is accepted and lost. The   |          | the ``hclk`` half of the         | ``hclk`` cycle while ``rst_n`` is  |
|       | register file answers OKAY while the   |          | handshake is held clear get an   | low and around its release.        |
|       | synchronized core reset still holds    |          | ERROR response, and              |                                    |
|       | the request clear, so no image starts  |          | ``STATUS.CORE_RESET`` is driven  |                                    |
|       | and no event ever comes.               |          | from the same signal (section    |                                    |
|       |                                        |          | 7.2).                            |                                    |
+-------+----------------------------------------+----------+----------------------------------+------------------------------------+
| DR17  | Replay falls below the lane rate on    | high     | Replay fills every pixel slot    | ``test=workload``, with odd copy   |
|       | odd-length copies. With copies of      |          | across token and row boundaries  | lengths in                         |
|       | length 9, replay takes five cycles for |          | (section 3.4 and rule 9).        | ``tests/cases/wl_copy_2048``. The  |
|       | nine pixels, because the last pixel of |          |                                  | replay pipeline model.             |
|       | one token cannot share a cycle with    |          |                                  |                                    |
|       | the next. Four lanes then measure 4 x  |          |                                  |                                    |
|       | 5 / 9 = 2.22, and replay has no spare  |          |                                  |                                    |
|       | rate to recover.                       |          |                                  |                                    |
+-------+----------------------------------------+----------+----------------------------------+------------------------------------+
