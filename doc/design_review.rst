.. ----------------------------------------------------------------------------
.. design_review.rst: review findings of the plan and their cover
.. ----------------------------------------------------------------------------

=======================
Design review findings
=======================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it and
worked concrete cases through it. A second review of the plan added R-1 to R-3.
R-4 came from the first run of the testbench and the cycle model, R-5 from
the four-state reset simulation, and R-6 from the first synthesis.
The table lists every finding that held, with its fix and the test or run that
covers it. Bench runs are named by their ``+test`` argument.

======  ========  ==============================================  ==============================================  ==============================================
id      severity  failing case                                    fix                                             covered by
======  ========  ==============================================  ==============================================  ==============================================
DR-1    serious   Bytes 0 to 255 repeated put every bucket start  Folded bank map (specification 3.3).            ``workload`` (counter, ramp, record blocks,
                  on a multiple of 4, so both writes of each                                                      FIGURE block_cycles), ``adversarial`` (cycles
                  pair go to one bank and the period doubles.                                                     of each block), the scatter cycle model.
DR-2    serious   Without a valid bit the lockstep pipeline can   Present bit with the starts, empty periods      ``single`` (one block after reset, end of a
                  neither fill after reset nor drain at the end   when ingest is idle (specification 4.2).        stream), four-state reset simulation.
                  of a stream, and garbage leaves the frame.
DR-3    serious   A pair held by a full bank queue commits        Held operands reload their bypassed values      ``workload`` text blocks against the model,
                  without the bypass of the write made while it   every cycle (specification 6.2).                write-count assertion at the order-buffer
                  waited, so two positions share an address.                                                      sink.
DR-4    serious   An early tlast misaligns every later block by   Close at tlast or beat 127, pad or drop, error  ``tlast``.
                  448 bytes without an error.                     bit and counter (interface 2.2).
DR-5    serious   Balanced SRAM clock pins leave macro hold to    SRAM pins inside the common window, every       Routed flat hold report at the fast corner on
                  pin-by-pin buffers, over 10% of cell area.      macro input driven from a flop on a shared      macro pins, hold-buffer area per level:
                                                                  net (specification 11.3).                       flat hold +1.9 ps at FF over every endpoint
                                                                                                                  (+0.6 ps at the early coupling bound, where
                                                                                                                  three partition output pins are 0.1 to 0.2 ps
                                                                                                                  under their hold budget), hold buffers 5.4%,
                                                                                                                  5.0% and 8.1% (``runs/twelfth_pass.rst``,
                                                                                                                  ``doc/clock_hold_report.rst``).
DR-6    serious   The first outline left the bottom row 2.5 um    Sizes from the flop count and macros at 54%     Floorplan check, in CI on the pass at global
                  short and the frame below the smallest gate.    (specification 10.2).                           placement and in ``make signoff`` on every
                                                                                                                  level's final database
                                                                                                                  (``runs/twelfth_pass.rst``, section 3).
DR-7    serious   A 2% top share of IR drop fails with bumps      Bumps every 40 um per rail as 16 um pads, 2.5%  signoff ``ir`` at every level: top 2.24%,
                  every 50 um.                                    top and 0.5% per partition.                     pass 0.49%, frame 0.42% (estimates, on the
                                                                                                                  abstract SRAM views).
DR-8    serious   Scan shift writes the macros and destroys pass  Macro enables held off by test_mode, seed       ``test_mode``, the scan shift simulation.
                  0's identity seed.                              after every core reset.
DR-9    minor     One primary-index register is overwritten       One register per final-order group.             ``workload`` (m_axis_tuser on every beat of
                  while the previous block still goes out.                                                        back-to-back blocks).
DR-10   minor     Forwarding starts and taking upstream starts    Forwarding on alternate cycles, incoming        Wrapper assertion on the single-port macro
                  needs two accesses of a single-port macro.      words written first.                            in every run.
DR-11   minor     A done pulse still in a station can start a     Done and step are pulses, one done per          Step-controller assertion in every run.
                  second step.                                    partition and period.
DR-12   minor     The period left out link latency and the step   Period derived as about 1,250 cycles            ``workload`` FIGURE block_cycles against the
                  round trip.                                     (specification 4.5).                            model's estimate.
DR-13   minor     An output buffer in the west part routes the    Output buffer at the notch's inner corner.      Placed top's pin-side and wire-length check.
                  output twice around the frame.
DR-14   minor     The longest hop is about 260 um, not 200.       One mid-hop station still meets the period.     Placed top-level timing of the station paths.
R-1     serious   Port delays against the clock edge with no      Every port budget, at the top and in the        signoff ``sdc`` and ``clocks``, placed
                  clock latency leave 41 ps for m_axis and need   partitions, counts from the mean register       timing of the port paths.
                  500 ps of hold delay on s_axis.                 arrival at each corner (at_mean_arrival).
R-2     serious   Partitions that each meet a 300 ps / 60 ps      One pin-to-sink window for every partition      The project's flat clock-target script on the
                  budget can be 130 ps apart flat.                (specification 11.2), widened from 50 to 65 ps  routed design: 63.9 ps of flat skew, pins
                                                                  on the routed trees' flat figures, with the     234.3 to 235.7 ps, 57.4 and 61.5 ps within
                                                                  top's share cut from 30 to 25 ps.               the partitions, every sink inside the window
                                                                                                                  (``runs/twelfth_pass.rst``).
R-3     serious   Beats paced at the host rate (one per 10.16     Ingest buffer of 24 beats.                      ``paced`` (one beat every 10 cycles, FIGURE
                  cycles) stall a two-beat ingest buffer and                                                      paced_block_cycles at most 1,300).
                  give about 1,435 cycles a block.
R-4     minor     Two writes a cycle from the scatter window      Every bank issues its oldest entry each cycle,  ``workload`` (FIGURE block_cycles 1,258),
                  left the workload at 1,295 to 1,301 cycles a    as the seed does (specification 7.1).           the cycle model, the scatter assertions.
                  block against 1,300 on random and text data.
R-5     serious   A core reset released before the register       Power-up order stated: both resets low          Four-state reset simulation of the top
                  port's first reset lets the core execute        together, ``core_rst_n`` not released before    netlist with the core reset first
                  whatever request the port holds at power-up.    ``reg_rst_n`` has been low 4 cycles             (``RESET_CORE_FIRST``, fails as expected).
                                                                  (interface 5.1).
R-6     minor     At ``LANES`` = 2 the pass synthesizes to        ``LANES`` stays 2, since the pair update and    ``runs/synthesis_lanes.rst`` (counts at both
                  30,290 cells against the planned 24,000, and    the 1,300-cycle rate need two entries a cycle.  values), ``workload`` (FIGURE block_cycles
                  the frame to 32,877 against 19,000.             The cell counts of the specification are        1,258) and ``paced`` (FIGURE
                                                                  corrected to the first synthesis (section 1).   paced_block_cycles 1,280).
======  ========  ==============================================  ==============================================  ==============================================
