Verification of release 2.0: four-state unit benches, R26 to R29, seeds and survivors
=====================================================================================

Release 2.0 (commit 623be37) stays the released design. The work recorded
here changes the testbenches, the test scripts and the documents only, so
rtl/, constraints/ and flow/ are those of 2.0 and the final DEF is the
same. The runs were made on 2026-12-27 in work copies of the commits named.

Unit testbenches in four states
-------------------------------

Every unit testbench ran in two states until now. Moved to the four-state
simulator (``tools/unit_sim.sh``), the descriptor engine's testbench failed
in every case, because it left ``rdreq_waiting`` and ``rdreq_waiting_tag``
open (design review R26). The committed ``error`` case printed:

.. code-block:: text

   desc_engine_tb: ERROR at cycle 45: FETCH_ERROR not set
   desc_engine_tb: ERROR at cycle 116: stream 11 not idle after 50 cycles
   desc_engine_tb: ERROR at cycle 116: FETCH_ERROR cleared before the restart
   desc_engine_tb: ERROR at cycle 117: stream 11 configured while not idle
   desc_engine_tb: ERROR at cycle 195: stream 11: 0 of 2 descriptors taken
   desc_engine_tb: 1 reads, 3 completions (1 with an error status), 0 stray, 0 descriptors delivered, 1 stops
   BENCH FAIL error seed 1: 5 errors

The open input reads as Z, so ``stray`` and ``known`` in
``desc_completion`` are unknown, and no descriptor is ever written or
taken. With both ports tied to 0 in a scratch copy all 30 runs passed, which
is what the two-state runs had shown. The testbench's egress model now
drives the two ports as egress does. It takes one read at a time, holds it
for at least two cycles until the read has a non-posted credit and its
turn, and sends it at that commit. Two cases had to keep their read in the
request register another way, behind another stream's read that egress
holds without a credit, because egress never drops its ready otherwise.

The buffer's testbench had the same fault. It left ``stream_ecc`` open,
which release 1.3 added, so the stop's ECC flag was unknown and
``stop request still raised`` failed every ``wcb_tb`` run. The testbench
now drives it and checks a stop whose close must carry ``ECC`` (0x42). Two
more testbench faults showed in seed sweeps made on the way, not in four
states as such. The front end's ``overflow`` run failed on 8 of 40 seeds in
two states and 3 of 40 in four, because its model matched a double header
error's entry against a drop count written before it. The register
testbench expected stream 8 to be idle even when random ``CTRL`` writes had
left it enabled (8 of 20 seeds). Both models are fixed, and 60 and 40 seeds
then passed.

Every unit testbench now fails on an unknown handshake, event or valid
field after reset, each seen to fire on a forced unknown in a scratch copy.
No unknown traced back to the RTL. Some RTL data registers have no reset
(``irq_clear_mask``, the address generator's ``work_*`` fields, the
buffer's request fields), and no check samples them without their valid.
Only lint stays on Verilator, since the four-state simulator was not seen
to fail at any unit testbench.

.. list-table:: Unit testbench scripts, one at a time on the same machine
   :header-rows: 1

   * - script
     - two states, Verilator (4a4248a)
     - four states (415cd19, a8d8b55)
   * - ``tests/desc/run.sh``
     - 85 s, 19 passed
     - 9.5 s, 28 passed
   * - ``tests/addr/run.sh``
     - 121.7 s, 6 ok
     - 6.6 s, 6 ok
   * - ``tests/frontend/run.sh``
     - 131.9 s, 20 ok
     - 5.7 s, 20 ok
   * - ``tests/buffer_units.sh``
     - 214.9 s, 28 passed
     - 4.2 s, 29 passed
   * - ``tests/egress_latency.sh``
     - 11.0 s, 4 ok
     - 0.4 s, 4 ok

New unit cases of the descriptor engine, on release 2.0's RTL and on the
broken copy of the RTL that each must catch (``tests/cases/desc``):

.. list-table::
   :header-rows: 1

   * - case
     - on 2.0
     - on its broken copy
   * - ``held_tag_stray``, a completion for the held read's tag 1 to 4 cycles before the read leaves
     - 4 reads, 8 completions, 4 stray, 8 descriptors delivered, PASS
     - stray compare ignored: "completion for held tag 0, 1 cycles before the read left, not counted as bad"
   * - ``ring15``, ring size 15 and 70,000 descriptors, completions split at random
     - 70,000 descriptors in 38,296 reads and 52,497 completions, 204,670 cycles (1.9 s), PASS
     - bit 14 of the ring position dropped: "stream 13 read at position 0, expected 16384"
   * - ``read_no_credit``, reads held without a credit, ``RING_SIZE`` written while streams run and drain
     - 24 credit stretches, the longest 1,409 cycles, 114 strays to the held tag, 866 ``RING_SIZE`` writes while running or draining, 87 restarts from idle, PASS
     - ring order from the register: "stream 9 ring order 5, expected 3 (RING_SIZE 5)"
   * - unknown output after reset, in every case
     - none
     - fetch error flag without its reset: "unknown output: ... st_fetch_error xxxxxxxxxxxxxxxx"

A sweep of seeds 1 to 30 of ``random``, ``random_errors`` and
``read_no_credit``, and 2 to 6 of ``ring15`` and ``held_tag_stray``, passed
100 of 100 runs.

Top-level cases
---------------

Three named cases were added, each checked by the reference model and the
scoreboard, and a check of the order of every status record's write
against the registers that report it (design review R27 to R29). Each
check was seen to fail on a broken copy of the RTL, kept under
``tests/cases/bench_mutants`` with the case and the text it must print, and
``make signoff`` applies each at every seed.

.. list-table::
   :header-rows: 1

   * - check
     - on release 2.0, seeds 1 to 3
     - on its broken copy
   * - ``error_held_read``
     - fails: "stream 0 reads 2 descriptors from index 8 after a fetch error", then "2 reads left after the error completion, not the one held in egress" (R29, a listed miss)
     - ``FETCH_ERROR`` cleared while idle: "register 0x104 reads 0x00000001, expected 0x00000005"
   * - ``ring_size_drain``
     - PASS, every offset from 4 cycles before the drain end to 4 after it reached with sizes 1 and 15, measured
     - records placed by an order sampled at the drain end: "write of 32 bytes at 0x5000010040 belongs to no frame or status record"
   * - ``stop_binding``
     - PASS, 354 rounds over seeds 2 to 9 in the table below
     - frame start kept through the stop: "write of 32 bytes at 0x5000050020 belongs to no frame or status record"
   * - record order, every record of every case and run
     - PASS, 1,177 records in one pass of all cases
     - frame-done event a cycle early: "stream 0: FRAMES_DONE moved 0 core cycles ahead of its status record's header, which must leave first"

``error_held_read`` passes its first round, where only the held read is
inside the block. In its second round a further read of the stream
(descriptors 8 and 9) waits in the descriptor engine's request register
behind the one that egress holds (descriptors 6 and 7), and both leave after
the error completion. The interface specification allows only the held one.
Nothing is written with their descriptors, ``FETCH_ERROR`` holds and the
stream runs normally after an enable from idle, so the fault is minor
(design review R29). It stays in as a listed miss: the case script counts
it as a miss while it fails with exactly that first error, and fails once
it passes or fails otherwise.

``stop_binding`` clears ``ENABLE`` at single core-cycle steps across a
frame start on an idle port. Offset is the cycle in which the address
generator sees ``ENABLE`` fall (three core cycles after the AXI4-Lite write
is taken), less the cycle in which it reads the frame start:

.. list-table::
   :header-rows: 1

   * - offset
     - where the stop lands
     - status record
     - ``FRAMES_DROPPED``
     - ``LINES_DROPPED``
     - ``CONS_IDX``
   * - -3 to 0
     - frame start not yet read
     - none
     - +0
     - +1
     - 1
   * - 1 to 3
     - start, take and first descriptor-wait cycles
     - none
     - +0
     - +1
     - 1
   * - 4 to 11
     - descriptor bound, frame open
     - ``STOPPED`` (0x40)
     - +0
     - +1
     - 2

The start cycle gives the frame up too, not only the two cycles that R27
named. In every round the next enable from idle took descriptor 0 of its
new ring. At the pins, a stop taken 15.8 ns or less after the frame start's
header gives the frame up and one taken 15.9 ns or more closes it with
``STOPPED``. The interface specification now states this (Where requests
meet), and the model predicts it.

The record-order check measured, over all cases and runs, the header one
core cycle before ``CONS_IDX``, ``FRAMES_DONE`` and the ``IRQ_STATUS`` bit
move and the last beat in the cycle they move, with no spread. ``irq``
rose 2 to 3 core cycles after the header in the zero-delay simulation. The
bound follows from egress: it commits a status record only with both
posted credits and the port free, the record is one beat that is never
split, and the fabric takes a beat every cycle, so nothing comes between
the header (on ``fab_tx`` at commit plus 3) and the beat (plus 4). The free
is registered at plus 2 and the frame-done event at plus 3, so the
registers show the new value from plus 4. The interface specification and
the integration notes state the bound and the chip's duty.

Seeds
-----

The named cases and the twelve runs now run at testbench seeds 1, 2 and 3,
and the simulator's seed follows the testbench's. Three seeds brought out
two faults of the testbench and one weak case.

``reset_rx`` at ``+seed=2`` stopped on the testbench's own check:

.. code-block:: text

   ERROR 53287.0 ns: bench race: rx_rst_n falls 0.03 ns from an rx_clk edge

The check was right and the driver wrong. ``rx_clk`` edges fall at 0.37 +
(seed mod 29) x 0.1 + k x 1.6 ns, and the backlog and drops cases pulsed
``rx_rst_n`` straight after a wait of whole nanoseconds, which at even seeds
can land 0.03 ns after an edge. The driver now waits until the reset is at
least 0.1 ns from both edges (the same reset then fell at 53288.77 ns, 0.20
ns after the edge), and resets that a case times from ``rx_clk`` are not
moved. The twelve runs then passed at seeds 1 to 10 (120 of 120, against
115 before, ``reset_rx`` failing at every even seed). With the driver put
back, the check fires again ("CASE rx_backlog seed 2 FAIL 3 errors, first:
bench race: rx_rst_n falls 0.03 ns from an rx_clk edge").

``read_turn_overtake`` failed at seeds 2, 5 and 10 ("credit back 5 cycles
after stream 4's line: its header 24 cycles after the line, 12 with no read
waiting", against 23). The later stream's short line had been placed by the
random buffer offset across a 4 KB page, so its chunk took two headers, as
the interface specification requires. The case now starts that buffer on a
page, and passes at seeds 1 to 10 on release 2.0 while release 1.3 still
fails at all ten.

``read_after_posted`` passed on release 1.3 at seeds 3 and 10 of 1 to 10,
because its deadlock needs the held read to win the arbitration while
chunks wait, which its random timing did not always give. It now first
brings a read to egress while the only non-posted credit is away and
posted writes are owed, at 13 delays around a chunk becoming ready. On
release 1.3 it fails at every seed from 1 to 10 ("egress sent nothing for
20000 cycles with posted writes owed and 1 non-posted credit held back"),
and each of the 13 points alone deadlocks 1.3 at every seed. On release 2.0
it passes at every seed. Its own set-up checks fail on inputs that would
make a point prove nothing.

On release 1.3's RTL, ``make signoff`` now expects exactly these to fail
at every seed: ``read_credit_wait``, ``read_after_posted``,
``read_turn_overtake``, ``ring_size_restart``, ``ring_size_enable``,
``error_held_read`` (a status record held up behind the read, R21) and the
whole runs ``completions`` and ``stream_stop``, which hold those cases.

Runs
----

A ``make signoff`` on a clean checkout of commit 7fd257b, with the new
checks, took 54.1 minutes on 8 threads. It built release 2.0's final DEF
again (7c1ff8db...), and its own checks and the sign-off passed, the record
check against ``runs/signoff.csv`` included::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks: 158 passed, 0 failed, 0 pending

Its case lines were::

    PASS cases/all bench_cases: 102 of 105 runs passed, 3 listed misses, 35 cases at seeds 1 2 3
    PASS cases/on_1_3 fail on release 1.3 at seeds 1 2 3: completions error_held_read read_after_posted read_credit_wait read_turn_overtake ring_size_enable ring_size_restart stream_stop

and each of the five bench mutants was killed at seeds 1, 2 and 3. No
recorded figure moved, so no record run was needed.

CI (``bash .ci/run``) on a clean clone of commit 07274eb passed its 17 steps
in 20.3 minutes, with the unit benches as steps of their own (4 to 10 s
each) and the cases at three seeds (90 s). The sign-off of the sources,
bench, coverage and mutants beside them took 1,205 s, against 937 s in
release 2.0's CI run, since two other jobs shared the machine.

The release run, ``make signoff SIGNOFF_RELEASE=1`` on a clean checkout of
commit a58291d with an empty ``signoff/pending``, took 53.2 minutes on 8
threads and built the final DEF 7c1ff8db... again::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks: 158 passed, 0 failed, 0 pending

Its mutant draw gave the same result as release 2.0's: 26 of 30 caught over
all modules and 19 of 20 in control, one more proved equivalent, and the
same five survivors. Coverage was 99.1% of lines and 99.0% of branches. CI
on a clean clone of a58291d passed its 17 steps in 19.1 minutes, beside the
release run (sign-off of the sources, bench, coverage and mutants 1,128 s,
cases at three seeds 112 s).

Mutant survivors
----------------

Each of the four undecided survivors was taken on a cone of the RTL, the
mutated cone against the same cone as written, in Yosys with ABC's
property-directed reachability (``make mutant-cones``, outside ``make
signoff``). The equivalence checker ended undecided on the packer cone of
about 5,600 cells, once after 7 minutes and once after 13 with
``unset_registers: chosen_after_reset`` (tools notes), and proved the cone
as written against its own netlist in 2 s. Each proof has a run on a bad
input that must find the difference. The run on a clone of commit e18d8fa
(2 jobs) took 24.4 minutes::

    PROOF counters_rise PASS: proved (859 s)
    PROOF counters_fall PASS: proved (874 s)
    PROOF counters_short PASS: counterexample asserted in frame 9 (608 s)
    PROOF packer_dword7 PASS: proved (35 s)
    PROOF packer_dword7_bytes PASS: counterexample asserted in frame 41 (24 s)
    PROOF packer_number PASS: proved (27 s)
    PROOF packer_number_seen PASS: counterexample asserted in frame 11 (25 s)
    PROOF request_frame PASS: proved (51 s)
    PROOF address_frame PASS: proved (275 s)
    mutant_cones: 9 of 9 proofs as expected

The ``FRAMES_DROPPED`` counter's reset term is proved under the reset and
``test_mode`` rules of the interface specification, and a reset of one
edge shows it. Dword 7 of the beat builder is proved under the receive
FIFO's rule of 1 to 4 bytes a word, and shows without it. The packer's
frame-number gate is proved in three steps, with the gap that the
specification names (Verification). The buffer front's filling state
(control) stays undecided. What was tried: the equivalence checker on the
whole block (1,500 s, undecided); a miter of packer 1, the buffer and the
address generator (24,866 registers), where ABC's register correspondence
had not finished after 30 minutes; and a check on the RTL as written of
the two invariants under which the state goes unseen (a filling entry never
decides a stream's busy bit, and no free check sees a filling slot), on
buffer front 1 with the address generator cut down to its answers. With a
free FIFO port that check fails at step 29 on a frame end inside a line,
which the FIFO never delivers. With the FIFO's packet order built in,
``bash tests/mutant_cones.sh buffer_filling`` printed ``PROOF
buffer_filling FAIL: undecided, expected proved`` after 1,800 s (PDR at
frame 18), and a bounded search found no counterexample in 34 steps. The
check runs only when named. No directed test at
the ports was written for any of the four. For three of them the proofs
show that none can exist within the interface specification's rules. The
draw and the design were not changed.

What is open
------------

- R29 is a fault of release 2.0 with no fix in this work. Its case stays in
  as a listed miss.
- The record-order watch reads three registers inside the block and runs
  in the case script, not in the sign-off's own runs of the bench.
- The named cases run at three seeds. Seeds 4 to 10 were run for the
  twelve runs and for ``read_after_posted`` and ``read_turn_overtake``
  only.
- The buffer front's mutant is undecided, the packer frame number's proof
  has the gap named above, and the cone proofs run outside ``make
  signoff``.
