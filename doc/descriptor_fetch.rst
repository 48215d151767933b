Descriptor fetch
================

The descriptor engine (``desc_engine``) keeps each running stream up to eight
descriptors ahead of the address generator. Descriptor ``i`` of a stream goes
into slot ``i mod 8`` of the stream's part of the descriptor RAM. Two
indices per stream count descriptors modulo 65,536: the fetch index (the next
descriptor to read) and the take index (the next descriptor to hand out). A
stream wants a read while it runs, ``PROD_IDX`` differs from its fetch index,
and fewer than eight slots are in use.

Both Murphi models of the engine live in ``model/`` and run with ``make model``.

Reads
-----

A sequencer serves one stream at a time, in four steps of one cycle each
(the wait may last longer):

.. list-table::
   :header-rows: 1

   * - step
     - action
   * - pick
     - round robin among the streams that want a read, starting after the last one picked
   * - count
     - If the stream still runs, the read length is the smallest of 4, ``PROD_IDX`` minus the fetch index, the free slots, and the descriptors left before the end of the ring. The low address sum (bits 11:4) is formed.
   * - issue
     - If the stream runs in this cycle and will in the next, the length is not zero and a tag is free, the lowest free tag is given to the read, the high address sum (bits 63:12 plus the carry) is formed and the fetch index advances. Otherwise the sequencer goes back to pick.
   * - wait
     - the read waits in the request register until egress takes it. It is dropped at the edge at which its stream stops, unless egress takes it at that edge.

The tag enters the tag table only when egress takes the read. The entry holds
the stream, the slot of the next descriptor and the number of descriptors
still to come. For example, with ``RING_SIZE`` = 2 (four entries), a fetch
index of 7 and ``PROD_IDX`` = 12, the read starts at ring position 3 and
asks for one descriptor, because the next one lies at position 0.

A ``PROD_IDX`` write while a read is outstanding changes nothing about that
read. The new descriptors are counted at the stream's next count step.
``ENABLE`` and ``PROD_IDX`` are registered where they enter the engine, so
the engine acts on a register write one cycle later than it would otherwise.

Completions
-----------

A completion beat is registered at the port. In the next cycle a header looks
up its tag, and a data beat takes its slot from the open completion and
advances it in the table. The descriptor is written into the RAM in the cycle
after. A write leaves the take port not ready for that cycle, so the
address generator's take waits.

The engine places descriptors by the count already received for the tag, and
relies on the fabric's rule that the completions of one tag come in address
order. The header's ``offset`` and ``length`` fields are not checked, and a
completion ends at its last data beat. A completion is bad, dropped and
counted when its tag is above 31 or has no table entry, which includes a tag
whose read egress has not yet taken. A tag leaves the table with its last
descriptor, and any further beat of that completion is dropped.

Take port
---------

The address generator asks for a stream's next descriptor with
``take_valid`` and ``take_stream``. ``take_ready`` is high when that stream
has its next descriptor and no completion write uses the RAM in that cycle.
The descriptor, its stream and its index (the take count before the take)
appear on ``de_desc_*`` two cycles after the take, with ``de_desc_valid``.

Stopping and errors
-------------------

Each stream is in one of four modes:

.. list-table::
   :header-rows: 1

   * - mode
     - entered when
     - left when
   * - idle
     - reset, or a stop or halt has drained
     - ``ENABLE`` is set: indices go to zero, ``RING_BASE`` and ``RING_SIZE`` are sampled, ``FETCH_ERROR`` clears
   * - run
     - from idle
     - ``ENABLE`` is cleared (to drain), or a completion of the stream has a nonzero status (to halt)
   * - drain
     - from run; the slots are forgotten
     - no tag of the stream is outstanding, and the sequencer holds no read of it (count, issue or wait)
   * - halt
     - from run; the slots are forgotten and ``FETCH_ERROR`` is set
     - as drain, once ``ENABLE`` has been cleared. If it is set again before the drain ends, the stream then starts.

A stream that does not run keeps its slot table clear in every cycle, so a
descriptor written as the stream stops leaves nothing behind, and its tags
still count down to retire. A completion with a nonzero status counts its
descriptors off the tag and drops them. ``de_idle`` is high in idle. An
``ENABLE`` set again during a drain takes effect once the drain is over, and
``de_idle`` is then high for one cycle before the stream runs.

The request register holds a read only while its stream runs. The sequencer
sees each stream's mode of the next cycle, formed from the registered
``ENABLE`` and the completion path's registered error, so it forms no read
for a stream that stops at the issue edge, and it drops a waiting read at the
edge at which its stream stops, in a drain or a halt alike. ``rdreq_valid``
stays a flop output. A dropped read leaves nothing behind. Its tag never
entered the table, the stream's hold on idle ends with it, and the fetch
index that its issue advanced is read again only after the next start has
set it to zero. Egress holds one read at a time, so at most one read of the
stream, the one that egress has taken, is sent after the stream stops.

The driver writes ``PROD_IDX`` (zero, or the number of descriptors already
posted in the new ring) before it sets ``ENABLE``. The engine reads
``PROD_IDX`` continuously, so a stale value left from the previous ring makes
it fetch descriptors of that ring.

Link down is the core reset. The engine forgets every tag, and relies on the
fabric to discard the completions of the tags that were outstanding. A
completion that still arrives is bad unless its tag has been given to a new
read, and then it is taken as that read's.

Models
------

The protocol model (``desc_fetch.m``) treats the engine, egress, the fabric,
the driver and the address generator as agents that exchange messages.
Every step of the engine is atomic, and a completion for a tag that is not
outstanding is an error. The engine has one pending read at a time, which
stands for the read that egress holds, so a stop leaves it to be sent. The
pipeline model (``desc_pipeline.m``) runs the RTL's registers cycle by cycle:
request register and sequencer, tag table, input register, open completion,
write stage, slot table, indices and the RAM. Each cycle the fabric may send
a header, the next data beat or a stray completion, the address generator
may ask for any stream, and egress may take the read. A read in the request
register is dropped at the edge at which its stream stops, unless egress
takes it at that edge. Both models check the following properties.

- Ownership. A slot is claimed by at most one valid descriptor, one pending read or one write, and a stream that does not run holds no descriptor.
- Data and order. Every descriptor taken is the one at the take index of the present ring, so a descriptor left from an earlier ring fails.
- The tag table and the fabric agree, no read crosses the ring end, and credits never exceed the allotment.
- Deadlock. With the driver quiet and the fabric, egress and the address generator willing, everything outstanding drains.

The pipeline model also checks at every take that the read's stream still
runs. Egress therefore takes no read of a stopped stream, and after a stop
only the read that egress already holds leaves. In the protocol model
this holds by construction, because a read is decided only for a running
stream and only one read is pending.

In the protocol model the deadlock check is an invariant that some step of
the engine or the fabric is possible unless everything has drained. None of
those steps undoes another, so their paths end, and they can end only
drained. The pipeline model runs the willing environment from every state,
for up to 40 cycles.

Each model takes a constant ``FAULT``. Zero is the design, and each other
value restores one rejected choice, which the model must catch.

.. list-table:: Results of ``make model`` on commit 821ff73, Rumur v2025.02.02-1, two threads
   :header-rows: 1

   * - model
     - size
     - states
     - time
   * - ``desc_fetch``
     - 2 streams, 3 tags, ring of 4, 2 slots, reads of 1 or 2, 1 credit, 1 completion in flight
     - 7,332,042
     - 250 s
   * - ``desc_pipeline``
     - 2 streams, 2 tags, ring of 2, 2 slots, reads of 1 or 2
     - 1,116,696
     - 250 s

The times were taken on a shared machine. In the same session a pipeline
model of 1,169,880 states took 300 s under a heavier load, so the margin to
the time-out of 300 s is small. ``make model`` also runs ``FAULT`` 1
to 4 of the protocol model and 1 to 6 of the pipeline model, and in the same
run every one of them ended in an error trace, as it must. Pipeline
``FAULT`` 2 (the lost write) is caught as a read of an undefined RAM entry
during the deadlock check rather than by a property of its own. Pipeline
``FAULT`` 5 keeps a stopped stream's read in the request register, and
``FAULT`` 6 forms a read for a stream that stops at the issue edge. Both
fail the check at the take.

With the read dropped, an idle that ignores the sequencer does no harm. A
pipeline ``FAULT`` 3 that restored only that idle found no error in the
design's 1,116,696 states. ``FAULT`` 3 therefore also keeps the stopped
stream's read, and skips the check at the take so that its own failure (the
stale read's descriptor taken from the new ring) shows.

The pipeline model runs at two tags and a ring of two, because a run at
three tags and a ring of four did not finish within five minutes, even
without its deadlock check. It leaves out the third tag and the ring end
inside a read of two (the protocol model covers both), gaps inside a
completion (a data beat is handled the same whatever came before it, and the
unit testbench sends such gaps), ``PROD_IDX`` ordering and link down (both in
the protocol model). Credits are not in the pipeline model, where egress
simply takes the read or not, and a read that egress takes goes to the
fabric at once. The model therefore does not tell the read that egress holds
from one it has sent, and the unit testbench covers that difference
(``error_held_read``).

Findings
--------

.. list-table::
   :header-rows: 1

   * - case
     - model, ``FAULT``
     - decision
   * - The link goes down with a completion on the link, and the completion arrives after the reset for a tag the engine has given to a new read
     - protocol, 1
     - The fabric's discard rule is required. The engine counts such a completion as bad only if its tag is not in use again.
   * - The driver sets ``ENABLE`` before writing ``PROD_IDX`` back to zero, and the engine fetches the previous ring's descriptors
     - protocol, 2
     - ``PROD_IDX`` is written first (driver rule above).
   * - A stream goes idle with a read outstanding, restarts, and the late completion fills a slot of the new ring
     - protocol, 3; pipeline, 3 (with the read kept)
     - Idle waits for every tag of the stream and for the sequencer's read of it.
   * - The fabric returns the second half of a split read first
     - protocol, 4
     - The fabric's address-order rule is required. The engine does not use ``offset``.
   * - The slots are cleared once, as the stream stops, and a write in the write stage at that edge sets its slot again. The descriptor survives the drain, and the restarted ring takes it as its first.
     - pipeline, 1
     - A stream that does not run keeps its slots clear in every cycle.
   * - A take read and a completion write share the RAM cycle, and the write is lost
     - pipeline, 2
     - The write wins and the take waits, as the specification states (section Completion path).
   * - A stray completion arrives with the tag that the engine has just given to a read still waiting for egress, and its data is taken as the read's
     - pipeline, 4
     - The tag enters the table when egress takes the read.
   * - A registered want bit let a stream stop, go idle and restart between the pick and the count, and the read was built from the old ring's indices
     - pipeline (first version)
     - Want is formed from the live state, and the count step checks the mode again.
   * - With the tag entering the table at egress, the free tag seen at the pick can be gone by the issue
     - pipeline (first version)
     - The issue step looks for a free tag itself and starts over without one.
   * - An error completion or a cleared ``ENABLE`` stops a stream while its read waits in the request register, and egress takes that read after the stop, behind the read it already holds (design review R29)
     - pipeline, 5
     - A read in the request register is dropped at the edge at which its stream stops.
   * - A stream stops at the edge at which its read is issued, and egress takes the read after the stop
     - pipeline, 6
     - The issue step forms a read only for a stream that runs in this cycle and the next.

Each case has a run of the unit testbench (``tests/desc/run.sh``), and the
top-level testbench covers the same cases in its ``completions``,
``stream_stop`` and ``reset_core`` runs. The unit testbench runs in four
states. Its egress model drives ``rdreq_waiting`` and ``rdreq_waiting_tag``
as egress does: it takes one read at a time, holds it for at least two
cycles until the read has a non-posted credit and its turn, and sends it at
that commit. Every run fails on an unknown engine output after reset, and
compares the engine's ring order with the ``RING_SIZE`` of the cycle in
which the stream started. Every run also fails when egress takes a read of a
stream after the stream has stopped, that is, once its registered ``ENABLE``
has been low for a cycle or while ``FETCH_ERROR`` is set.

The script also applies each patch under ``tests/cases/desc`` to a copy of
the RTL and requires the run named in its first line to fail with the
message in its second. Six patches restore a choice that the models
rejected (``desc_idle_ignores_sequencer``, ``desc_tag_enters_at_issue``,
``desc_take_beats_write``, ``desc_write_beats_stop``,
``desc_wait_keeps_stopped_read``, ``desc_issue_at_stop``). Because the
request register drops the read of a stream that stops, an idle that ignores
the sequencer is harmless alone, so ``desc_idle_ignores_sequencer`` also
brings back a request register that keeps the read, as the pipeline model's
``FAULT`` 3 does. The other four break the RTL so that a newer check is seen
to fail: the fetch error flag without its reset, the held tag's stray
compare ignored, the ring order taken from the register instead of the
sampled value, and bit 14 of the ring position dropped.

.. list-table::
   :header-rows: 1

   * - run
     - case
   * - ``split``
     - a read of four returned as 1, 2 and 1 descriptors with another tag in between
   * - ``stop_at_write``
     - ``ENABLE`` cleared at five offsets around the cycle in which a descriptor reaches the slot table, then a restart on a new ring
   * - ``take_waits``
     - a take held during a completion of four, which must wait exactly four cycles
   * - ``idle_waits``
     - ``ENABLE`` cleared at six offsets after a doorbell. The stopped stream's read must leave the request register without being sent, behind another stream's read that egress holds without a credit
   * - ``stray_before_send``
     - a completion for the tag of a read that egress has not yet taken, the read kept back as in ``idle_waits``
   * - ``link_down``
     - a reset with a read outstanding, then the old completion after it
   * - ``prod_first``
     - a restart with ``PROD_IDX`` written back to zero first: no read until the next doorbell
   * - ``error``
     - an error status in the middle of a split read, the halt, and the restart
   * - ``error_held_read``
     - one non-posted credit, descriptor 1's read held in egress and descriptor 2's in the request register when descriptor 0's completion returns with status 3, then the credit. Only the held read may leave, a stray to the dropped read's tag is counted as bad, and the stream restarts on a new ring from index 0
   * - ``stop_waiting_read``
     - ``ENABLE`` cleared at eight offsets around the forming of a read, first with egress holding another stream's read, then with egress free. No read of the stream may be taken after it stops, and it must go idle with the other stream's read still held
   * - ``held_tag_stray``
     - a completion for the tag of the read that egress holds, 1 to 4 cycles before the read leaves, which must be counted as bad and dropped; the read is then answered as usual
   * - ``ring15``
     - ring size 15 (32,768 descriptors) and 70,000 descriptors taken, so the ring wraps twice and the 16-bit indices once, with completions split at random
   * - ``read_no_credit``
     - reads held without a non-posted credit for long random stretches, with completions and strays to the held tag meanwhile, and ``RING_SIZE`` written while streams run, drain and restart
   * - ``random``, ``random_errors``
     - 20,000 cycles on all sixteen streams, rings of 2 to 16, doorbells, stops, stray and split completions, gaps, one link down, and error statuses in the second
