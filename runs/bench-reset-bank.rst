Bench: a core reset with the hit writer on its second bank
==========================================================

The hit writer drains the two running-best banks in turn and keeps the
bank it reads in one register, which a core reset clears. With that reset
removed (``rtl/rti_hit_writer.sv``, ``bank <= 1'b0;`` replaced by an empty
statement), every bench run passed at 032608b. Each core reset in the bench
came after an even number of drained groups, so the bank was already 0.

Change (7da92f8): the middle segment of the ``reset_core`` run holds five
groups instead of four, so that the second core reset comes after an odd
number of drained groups, with the writer on its second bank. The RTL is
unchanged; ``tests/cases/gen_bench_vectors.py`` writes the new
``reset_core`` files, and no other run's files change.

The mutant, applied by hand to a copy of the tree and run with
``signoff run signoff/kickapoo_rti.toml --only design,bench``, with the
earlier vectors and then with the new ones::

   PASS  bench        16 of 16 items passed
   FAIL  bench        15 of 16 items passed
           fail run/test=reset_core: BENCH FAIL: 65 errors in reset_core, after: ERROR [4178.0 ns]
           record 352 mismatch: expected 9b00fff02b256e8b (hit 1 tag 6c slot 0 cluster fff0
           triangle 43 depth 256e8b), got 9b80ae1029268821 (hit 1 tag 6e slot 0 ...

Record 352 is the first of the last segment: the writer waited on bank 1
while the first group after the reset went to bank 0, and sent the second
group's records first.

The same probe on the other bank registers that a core reset clears, one
lost reset at a time, old vectors then new:

.. list-table::
   :header-rows: 1

   * - Lost reset
     - Earlier vectors
     - New vectors
   * - ``rti_hit_writer.sv`` line 64
     - passes
     - ``reset_core`` fails
   * - ``rti_cluster_intake.sv`` line 121
     - passes
     - ``reset_core`` fails
   * - ``rti_setup_fetch.sv`` line 113
     - passes
     - ``reset_core`` fails
   * - ``rti_feeder.sv`` line 126
     - ``reset_core`` fails
     - ``reset_core`` fails
   * - ``rti_ray_intake.sv`` line 92
     - ``mismatch`` and ``reset_core`` fail
     - ``mismatch`` and ``reset_core`` fail

On the working tree that was then committed as 7da92f8, ``signoff run
signoff/kickapoo_rti.toml --only lock,design,bench,coverage,mutants`` (the
same checks passed again in CI at 7839223 and 9eeba78)::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed      (lines 100%, branches 99.647%)
   PASS  mutants      2 of 2 items passed      (29 of 30; control 20 of 20)

Sign-off's draw does not hold this mutant, so its figures are as before;
the survivor is still a tile root gate's test enable held at 1, which the
idle clock-gate unit test catches.

The tile, built from an empty folder at 7839223 (``THREADS=8 make`` of its
final views; its figures equal those of every earlier build: WNS 98.0 ps,
hold +5.8 ps at FF, nothing to repair), and signed off there with
``signoff run signoff/rti_tile.toml --record``, lock compared::

   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed      (27 of 30; control 17 of 20)
   SIGNOFF PASS rti_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures in ``runs/signoff.csv`` are unchanged.

Not run: the gate-level runs of the top (sign-off's ``gatesim`` on the
top's synthesis and final netlists) with the new ``reset_core`` vectors.
They need the top's final database, which was not built at this commit;
the top's last gate-level result, 24 of 24, is with the earlier vectors
(sign-off at 95156e1).
