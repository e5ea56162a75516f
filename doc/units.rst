Grundy-XPIC units
=================

The core is split into units that meet at the signals below. Every unit runs
on ``core_clk`` (or a gated copy of it) and resets on ``rst_n``, the
synchronized core reset, asynchronously. Complex values are packed as
``{Q, I}``, I in the low half. ``LANES`` is a parameter of the top and of each
unit that depends on it.

Hierarchy
---------

==========================  ======================  =========================================
instance                    module                  contents
==========================  ======================  =========================================
``u_core_reset``            ``reset_sync``          core reset synchronizer
``u_tx_reset``              ``reset_sync``          transmit reset synchronizer
``u_stream_in``             ``stream_in``           input register slice and type decode
``u_slot_control``          ``slot_control``        frames, start-up, ready, output credits, configuration order
``u_config_regs``           ``config_regs``         registers, indirect access, replies
``u_delay_line``            ``delay_line``          LINE_DEPTH samples of each branch, MAC and update read ports
``gen_lane[k].u_mac_lane``  ``mac_lane``            complex MAC, two accumulators, tap bank ``u_bank``
``u_combiner``              ``combiner``            lane sums, rounding and saturation
``u_tap_update``            ``tap_update``          update products, bank write-back, snapshot, restore
``u_error_unit``            ``error_unit``          slicer, CMA and DD errors, windows, modes
``u_decorrelator``          ``decorrelator``        correlation sums and penalties, banks ``u_history1``, ``u_history2``, ``u_correlation_bank``
``u_stream_out``            ``stream_out``          four-place output queue and output register
``u_tx_bus_pipe``           ``tx_bus_pipe``         two stages of the transmit bus
==========================  ======================  =========================================

Signals between units
---------------------

=================================  ==================  ===============================  ==========================================
signal                             from                to                               meaning
=================================  ==================  ===============================  ==========================================
``startup``                        slot_control        all                              start-up in progress (level)
``startup_count[8:0]``             slot_control        all                              0 to STARTUP_CYCLES-1 during start-up
``frame_phase[3:0]``               slot_control        datapath                         0 to 11, 0 starts a frame
``slot_start``                     slot_control        datapath                         frame phase 0 of a symbol slot
``symbol_count[31:0]``             slot_control        config_regs                      slots started since start-up
``sample_valid``                   stream_in           delay_line, slot_control         one input sample pair, one cycle; a slot's last sample
                                                                                        comes in frame phase 11 or with ``slot_start``
``sample_h[19:0]``, ``sample_v``   stream_in           delay_line                       the pair, ``{Q, I}``
``handshake``                      stream_in           slot_control                     a beat is taken at ``s_axis`` in this cycle
``config_valid``, ``config_read``  stream_in           slot_control                     a configuration beat reached the input slice, one cycle
``config_write``,                  stream_in           config_regs                      the held configuration beat, stable until ``cfg_done``
``config_address[7:0]``,
``config_data[31:0]``
``y_valid``                        combiner            error_unit, decorrelator,        one symbol pair, one cycle
                                                       stream_out
``y1[23:0]``, ``y2[23:0]``         combiner            same                             ``{Q, I}``, 12 bits a rail
``err_valid``                      error_unit          tap_update                       errors of symbol n-2, in the slot of n
``err1[23:0]``, ``err2[23:0]``     error_unit          tap_update                       total errors ``{Q, I}``
``err_cma1``, ``err_cma2``         error_unit          tap_update                       1 if that error was formed in CMA mode
``snapshot_start``                 error_unit          tap_update                       one cycle, after a window end that starts
                                                                                        a snapshot is judged
``symbol_done``                    error_unit          slot_control                     one slot has left the error unit and the
                                                                                        decorrelator
register fields                    config_regs         datapath                         ``adapt_en`` to ``loss_threshold``
``cfg_go``                         slot_control        config_regs                      carry out the held configuration beat now
``cfg_done``                       config_regs         slot_control                     it has been carried out
``tap_req``, ``tap_write``,        config_regs         tap_update                       indirect tap access, in an idle frame
``tap_saved``, ``tap_subfilter``,                                                       ``tap_req`` is held up to and including the ``tap_ack`` cycle
``tap_index``, ``tap_wdata``
``tap_ack``, ``tap_rdata[31:0]``   tap_update          config_regs
``restore_req``                    config_regs         tap_update                       RESTORE, in an idle frame
``corr_req``, ``corr_write``,      config_regs         decorrelator                     indirect correlation access
``corr_address[3:0]``,                                                                  ``corr_req`` is held up to and including the ``corr_ack`` cycle
``corr_wdata``
``corr_ack``, ``corr_rdata``       decorrelator        config_regs                      one cycle, 3 clocks after ``corr_req`` is taken; ``corr_rdata`` valid with it
``restart_req``                    config_regs         error_unit                       RESTART
``symbol_position[7:0]``           error_unit          decorrelator                     n mod 256 of the symbol in flight, advancing one clock after its ``y_valid``
``penalty_valid``,                 decorrelator        error_unit                       one output's penalty of symbol n-2, one cycle, output 1 (``penalty_output`` 0) first;
``penalty_output``, ``penalty``                                                         zero if ``decorr_en`` was 0 for symbol n-2
``correlation_done``               decorrelator        error_unit                       cycle of the last correlation write of a symbol
``mode_dd``, ``window_error*``     error_unit          config_regs                      status
``snapshot_taken``                 tap_update          config_regs                      a snapshot has completed
``reply_valid``, ``reply_data``    config_regs         stream_out                       one reply beat, ``reply_data[47:0]`` as sent, before or with ``cfg_done``
``beat_sent``                      stream_out          slot_control                     a beat left ``m_axis`` in the cycle before
=================================  ==================  ===============================  ==========================================

Timing between units
--------------------

=========================================================  =======================
event                                                      at most, after slot start
=========================================================  =======================
``y_valid`` of symbol n                                    18 clocks
``err_valid`` of symbol n-2                                30 clocks
``symbol_done`` of slot n (correlation written back)       30 clocks
=========================================================  =======================

The error unit and the decorrelator take a new symbol every 12 clocks. The
update of slot n needs ``err_valid`` of symbol n-5, which comes at least 6
clocks before slot n starts.
