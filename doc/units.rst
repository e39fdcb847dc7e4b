Unit interfaces
===============

These are the boundaries between the RTL units. Every signal below is in the
``core_clk`` domain unless its name or the text says otherwise. Resets are
active high, asserted asynchronously and released on the named clock. A
``{Q, I}`` word carries I in its low half.

Hierarchy
---------

==========================  =====================  ==========================================
Module                      Directory              Content
==========================  =====================  ==========================================
``chbuf_top``               ``rtl/top``            pins, I/O buffers, unit instances
``clock_reset``             ``rtl/top``            EHXPLLL, domain reset synchronizers
``rx_link``                 ``rtl/rx``             pilot link PHY, alignment, CRC, block FIFO
``tx_link``                 ``rtl/tx``             output buffer, framing, PHY
``core_engine``             ``rtl/core``           dispatcher, per-AL table, update lanes,
                                                   state memory, arbiter, readout readers,
                                                   output sequencing
``stats_select``            ``rtl/dsp``            statistics and set selection, one per lane
``readout_dsp``             ``rtl/dsp``            interpolator, calibration multiply,
                                                   block format and CRC, one per lane
``cal_store``               ``rtl/dsp``            two calibration sets, commit and refusal
``host_port``               ``rtl/host``           SPI slave, registers, crossings, alarms
==========================  =====================  ==========================================

Primitive simulation models live in ``sim/models`` with the port lists of the
Yosys ECP5 black boxes. Generated tables live in ``rtl/gen``.

Clocks and resets
-----------------

``clock_reset`` drives ``core_clk`` (100 MHz), ``reg_clk`` (50 MHz),
``pll_eclk`` (300 MHz, 0 degrees) and ``pll_eclk90`` (300 MHz, 90 degrees)
from one EHXPLLL on the 100 MHz reference. It produces ``rst_core`` and
``rst_reg`` released on their clocks, and the asynchronous levels
``rst_rx_async`` and ``rst_tx_async``, which ``rx_link`` and ``tx_link``
release on their own ``rx_clk`` and ``tx_clk``. Each domain reset is the OR of
``reset_n`` low, PLL lock low and, except for ``reg``, the host's request.

Block FIFO, core side (``rx_link``)
-----------------------------------

=====================  ===  ==========================================================
Signal                 Dir  Meaning
=====================  ===  ==========================================================
``bf_count[3:0]``      out  committed blocks not yet released, 0 to 8
``bf_head[2:0]``       out  slot of the oldest unreleased block
``bf_hdr_slot[2:0]``   in   slot whose header is read
``bf_hdr_word[31:0]``  out  header word of ``bf_hdr_slot``, one cycle later
``bf_rd_en``           in   pilot pair read
``bf_rd_slot[2:0]``    in   slot of the read
``bf_rd_pair[6:0]``    in   pair index ``m``
``bf_rd_data[63:0]``   out  ``{pilot 2m+1, pilot 2m}``, two cycles after ``bf_rd_en``
``bf_release``         in   releases the head slot
``bf_ready``           out  transfers allowed
``bf_flush_pending``   out  a flush is waiting, start no new block
``bf_core_idle``       in   no update lane holds a started block
``link_up``            out  aligned, CRC state good and pilot clock present
=====================  ===  ==========================================================

Slots are read in any order among the committed ones. One read per cycle is
allowed, so the two update lanes share the port on alternate cycles. A flush
completes only while ``bf_core_idle`` is high, and after it ``bf_count`` is 0.

Output buffer, core side (``tx_link``)
--------------------------------------

=======================  ===  ==========================================================
Signal                   Dir  Meaning
=======================  ===  ==========================================================
``ob_free[7:0]``         out  slot ``s`` may be written
``ob_we[1:0]``           in   write strobe of writer 0 and 1
``ob_slot0/1[2:0]``      in   slot of the write
``ob_word0/1[9:0]``      in   word index: 0 header, 1 to 512 outputs, 513 CRC
``ob_wdata0/1[31:0]``    in   word
``ob_commit``            in   the next block in sequence is complete
``ob_sent[3:0]``         out  blocks fully sent, modulo 16
``ob_ready``             out  transfers allowed
``ob_flush``             out  one-cycle pulse when a flush starts
=======================  ===  ==========================================================

Block ``s`` of the core's sequence uses slot ``s % 8`` and blocks commit in
sequence order. Each writer writes each word of its block once, at most one
word per cycle. After ``ob_flush`` the core drops every block that is not
committed and restarts its sequence at zero when ``ob_ready`` returns.

Update lane to statistics (``core_engine`` to ``stats_select``)
---------------------------------------------------------------

==========================  ===  =============================================
Signal                      Dir  Meaning
==========================  ===  =============================================
``st_start``                in   a block starts, ``st_al`` valid
``st_al[7:0]``              in   AL of the block
``st_valid``                in   one tone
``st_tone[7:0]``            in   tone index, 0 to 255 in order
``st_y[31:0]``              in   pilot ``{Q, I}``
``st_h[35:0]``              in   new state ``{Q, I}``
``t_snr``, ``t_ds0..2``     in   signed 11-bit thresholds of the ingest sounding
``sel_valid``               out  pulse, at most 40 cycles after tone 255
``sel_set[2:0]``            out  selected set
``sel_p[39:0]``             out  ``P``
``sel_e1[43:0]``            out  ``E1``
``sel_e2[43:0]``            out  ``E2``
==========================  ===  =============================================

Tones arrive at most one per cycle with gaps allowed.

Readout stream (``core_engine`` to ``readout_dsp``)
---------------------------------------------------

==========================  ===  =============================================
Signal                      Dir  Meaning
==========================  ===  =============================================
``rd_desc_valid``           in   descriptor of the next AL
``rd_desc_ready``           out  descriptor accepted
``rd_desc_al[7:0]``         in   AL
``rd_desc_num[15:0]``       in   sounding number
``rd_desc_stale``           in   stale flag
``rd_desc_noest``           in   no valid state, no states follow
``rd_desc_set[2:0]``        in   coefficient set
``rd_desc_calset``          in   calibration set of the sounding
``rd_desc_slot[2:0]``       in   output buffer slot
``rd_state_valid``          in   one state
``rd_state_ready``          out  state accepted
``rd_state[35:0]``          in   state ``{Q, I}``, 256 per descriptor in tone order
``rd_block_done``           out  pulse, all 514 words of the block written
==========================  ===  =============================================

``readout_dsp`` may accept the next descriptor and its first states while the
current AL drains, which is how the window is prefetched. It writes the output
buffer directly through its writer port and reads calibration coefficients
from ``cal_store``.

Calibration store
-----------------

=============================  ===  ===========================================
Signal                         Dir  Meaning
=============================  ===  ===========================================
``cal_rd_set[p]``              in   set read by lane ``p``
``cal_rd_addr[p][9:0]``        in   ``{antenna[4:0], group[4:0]}``
``cal_rd_data[p][35:0]``       out  coefficient ``{Q, I}``, two cycles later
``cal_in_use[1:0]``            in   sets used by the ingest or readout sounding
``frame_pulse``                in   one-cycle pulse, synchronized
``cal_active``                 out  set that a sounding latches when it opens
``cal_wr_valid``               in   host write request
``cal_wr_addr[10:0]``          in   ``{q_not_i, antenna[4:0], group[4:0]}``
``cal_wr_data[17:0]``          in   coefficient component
``cal_wr_done``                out  pulse, request finished
``cal_wr_refused``             out  with ``cal_wr_done``, the write was refused
``cal_commit_req``             in   pulse, commit the pending set
``cal_commit_pending``         out  a commit waits for the frame pulse
``cal_refused_count[15:0]``    out  refused writes since reset
=============================  ===  ===========================================

Host writes always go to the pending set, the one that is not active.

Host port to core
-----------------

``host_port`` holds the configuration in ``reg_clk`` and keeps a copy in the
core domain through a request and acknowledge handshake that carries the whole
configuration at once. The core copy is what a sounding latches when it
opens.

==============================  ===================================================
Core-domain configuration       Meaning
==============================  ===================================================
``cfg_doppler_class[15:0]``     2 bits per layer, layer 0 in bits 1:0
``cfg_rho[4][17:0]``            time gain table
``cfg_g[4][17:0]``              time gain table
``cfg_t_snr[10:0]``             selection threshold, signed
``cfg_t_ds[3][10:0]``           selection thresholds, signed
``cfg_window_us[15:0]``         ingest window
==============================  ===================================================

Counters and status cross to ``reg_clk`` as snapshots. Each unit exports its
counters in its own domain and the register map in the interface document
lists them.

Test vectors
------------

The model writes each test case into ``tests/cases/<name>/``.

``stimulus.txt`` is read by the top-level testbench, one command per line.

==================================  =============================================
Command                             Action
==================================  =============================================
``spi_write ADDR DATA``             SPI write, hex
``spi_read ADDR DATA [MASK]``       SPI read, compared under the mask
``idle N``                          N IDLE groups on the pilot link
``block`` + 260 words + ``end``     one pilot block, one hex word per line
``cut K``                           the next block stops after K groups
``corrupt W``                       the next block has word W bit-flipped
``clock_stop NS``                   forwarded clock stops for NS nanoseconds
``frame_pulse``                     one frame pulse
``reset DOMAIN NS``                 hold one domain in reset through ``CTRL``
``wait_us N``                       wait
``expect_drain``                    wait until every expected block has been seen
==================================  =============================================

``expected.txt`` lists the output blocks in link order, 515 hex words each,
one word per line, with a line ``block`` before each. A block line may carry
``any`` when a reset makes its content undefined, in which case the testbench
checks only the header's AL and sounding order.
