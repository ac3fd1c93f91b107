Sign-off function checks
========================

Sign-off's function group was run on the RTL with the eleven bench runs,
before any layout.

=========  ======================  ======================================
check      first run               after the better tests
=========  ======================  ======================================
lock       pass                    pass
design     pass (14 items)         pass
bench      pass (15 items, 7 s)    pass
coverage   pass (lines, branches)  pass
mutants    25 of 30, 1 short       27 of 30, and 19 of 20 in control
=========  ======================  ======================================

Figures from the workload run::

    figures: bench_taps=24 bench_rls_update_cycles=218 bench_rls_turnaround_cycles=26

Five mutants survived the first draw. Three were caught by better tests:

- a low bit of an LMS product stuck at 0: every run used a large
  ``MU_SHIFT``, which rounds the low bits away. The orders run now runs
  ``MU_SHIFT`` 3, 2, 1 and 0 on each branch while it is the source.
- the ``captured`` flag inverted for block 0: the flag differs in one cycle
  only, so the orders run reads ``STATUS`` at exactly the first block's last
  sample.
- the reset value of the ``irq`` register inverted: the case files have no
  ``irq`` column, so the bench now checks ``irq`` where the interface fixes
  it (low while the AXI reset acts or while ``IRQ_ENABLE`` is zero).

A rare reciprocal mantissa (one of 32,768 reaches the mutated bit) is now
driven on purpose in the orders run. The remaining survivors change nothing
that any input can reach: a saturation amount of 55 in place of 51 on a
51-bit value, a register reloaded every cycle whose reset value is never
used, and a tag-queue write into a slot that is always free because pairs
are at least six cycles apart.
