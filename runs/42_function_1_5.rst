Run 42: release 1.5's memories, function against release 1.4
============================================================

Release 1.5 puts the P banks on the kit's 1P 64x64 macro where a bank's
words fit in 64 (specification, Memories at 12 taps), and writes the
engine's valid pipeline as packed vectors. The plan was reviewed first
(design review, rows MR-1 to MR-5) and fixed. This run checks the new RTL
against release 1.4 (``563a898``) by proof and simulation, at the
synthesis and benches only; the layout is run 43.

RTL
---

==========================  ================================================  ==========================
file                        change                                            size
==========================  ================================================  ==========================
``rtl/sram_64x64.sv``       new wrapper, bit mask as a port, BIST tied off    one module
``rtl/pmatrix_bank.sv``     ``WORDS`` picks 64x64 (up to 64), 256x48 (up to   address bits 7:6 unread
                            256), elaboration error above; bits 63:48         with the 64x64
                            masked, tied low, unread
``rtl/rls_engine.sv``       ``BANK_WORDS = ceil(TAPS^2/3)``; ``valid_pipe``   same registers
                            and ``stage_valid`` as packed vectors
==========================  ================================================  ==========================

Synthesis gives 127,791 cells, 12,865 of them registers (release 1.4:
128,651 and 12,869), and 1,726,579 um2 of cells and 401,912 um2 of SRAMs at
the floorplan (release 1.4: 1,730,615 and 524,076).

Proofs
------

``make equiv-release`` now takes release 1.4 as its reference. The P bank
wrapper is a black box in both copies and compared at its pins, since its
macro changed; every other unit and the engine around the banks are proved
with registers free and clock gates read as enables:

============================  ==========  ======  ==========================================
entry                         result      time    note
============================  ==========  ======  ==========================================
``csr_block``                 EQUIVALENT  1 s     own default, 24 taps
``csr_block``, 12 taps        EQUIVALENT  2 s
``crossfade``                 EQUIVALENT  5 s
``pilot_capture``             EQUIVALENT  0 s
``pilot_capture``, 12 taps    EQUIVALENT  1 s
``eq_channel``                EQUIVALENT  50 s
``eq_channel``, 12 taps       EQUIVALENT  23 s
``rls_engine``                EQUIVALENT  90 s    24 taps, banks boxed
``rls_engine``, 12 taps       EQUIVALENT  91 s    banks boxed, packed valid pipeline
``axi_lite_slave``            EQUIVALENT  2 s
============================  ==========  ======  ==========================================

At 24 taps both releases take the 256x48, and the engine with its banks
unboxed is EQUIVALENT as well (250 s), so the wrapper is proved where the
macro stays. ``make equiv-release-negative`` changes one bit of the engine's
own logic (the write-address step, and the read-only pass's bank-write mask)
and each of the four proofs (12 and 24 taps) ends NOT-EQUIVALENT, in 154 to
199 s. The new bank at 12 taps is not proved: the two macros are different
memories, and simulation stands in below.

Simulation
----------

=====================================================  ================================================  ==========
bench                                                  result                                            time
=====================================================  ================================================  ==========
bank lockstep, 48 and 57 words, 8 seeds x 5 M each     16 of 16 pass, 80 M cycles, ``rdata_q`` equal in  26 s
(``make bank-lockstep-long``)                          every cycle, every word written and read
bank lockstep negative                                 4 of 4 changes caught at cycle 398 or 399 (an     35 s
                                                       address bit tied to its neighbour, a read
                                                       address bit inverted, write data bit 17, read
                                                       data shifted by one); 257 words and 28 taps
                                                       stop the build; a change that changes nothing
                                                       fails the target
RLS unit bench, 12, 13, 24 and 26 taps                 9 cases pass; interval 74, 83, 218 and 252,       61 s
                                                       turnaround 26; 64x64 at 12 and 13 taps, 256x48
                                                       at 24 and 26; every bank address below the
                                                       depth (a limit of 40 words fails with 9,240
                                                       accesses over it; a wrong macro table fails on
                                                       all six banks)
top-level lockstep with release 1.4, 12 taps           12 cases (236,266 cycles) and 8 seeds of          235 s
                                                       2,499,996 cycles (19,999,968), every output
                                                       equal in every cycle
top-level lockstep, negative                           both changes caught in 13 of 13 runs; a read      7 s each
                                                       address bit of the new bank and the engine's
                                                       write-address step, each caught in 13 of 13
top-level lockstep with release 1.4, 13 taps           12 cases and 4 seeds of 2,499,996 cycles, the     166 s
                                                       64x64 against the 256x48, 136,375 reads
                                                       straddling two rows in seed 4
engine lockstep (release 1.2's engine), 12, 24, 26     short runs pass; the negative list's caught       131 s
taps                                                   changes are caught, and the valid pipeline's
                                                       missing reset is not (survivor 99, as before)
``make test``                                          model tests, unit benches, the 12 bench runs      202 s
                                                       and both four-state runs pass
=====================================================  ================================================  ==========

Left open
---------

- The 64x64 bank rests on simulation. The bank bench reads words written
  before a reset as well as after, which is legal at the bank's ports but
  looser than the engine, and it drives address bits 7:6 only as zero.
- The 13-tap lockstep's random part is 10 million cycles, half of the
  12-tap run's.
- Survivor 99 (the valid pipeline without reset) is still caught by no
  bench.
