Reassembly protocol model
=========================

The protocol of fragment placement, completion, release and eviction in
``reasm_ctrl`` is checked with a Murphi model (``model/murphi/reasm_protocol.m``)
before its RTL is written. The model takes one message at a time: a fragment
header, its payload word, its end word, an rx reset abort, a due row from the
media clock, a chunk read by the demultiplexer, disable, enable and a core
reset. Each unit asserts that a message it receives is one that its state
expects, so a header while a fragment is open, a payload word outside a
fragment, or a slot freed by the demultiplexer that was never released to it,
is an error.

The listener may send any header of either stream from one row behind that
stream's release pointer to one row past its window, good or bad, in any order
and any number of times. This covers late, duplicate and out-of-window
fragments and a camera that restarts its frame numbers. The two streams share
the slot pool and the one open fragment of the listener, and each has its own
pointer, window, run of rejected fragments and missing rows, and its own rows
due. A slot for a new chunk is any free slot, so the slot index is a scalarset
and symmetry reduction applies. The stream index is a scalarset too, because
the model has no lowest-index rule.

Size
----

The model is run at two sizes. The two-stream run is the main one. The
one-stream run keeps the fragments and the run of rejected fragments that the
two-stream run cuts.

================================ ============== ============== =====================
parameter                        two streams    one stream     design
================================ ============== ============== =====================
streams                          2              1              up to 4
slice rows a frame (ROWS)        2              2              set at enable
frame numbers                    3, wrapping    3, wrapping    2^16
chunks a row                     1              1              ENGINES x SLICE_HEIGHT
fragments a chunk                1              2              up to 16
slots                            4              2              up to 32
rejected fragments to lose sync  1              2              16
missing rows to lose sync        2              2              2
================================ ============== ============== =====================

Each run has the slots of the slot rule (2 x streams x chunks a row). Idle
fields are undefined, so they do not multiply the states: the key, bits and
words of a free or released slot, the pointer of an unsynchronised stream, the
expected row of a stream waiting for its frame start, and the open fragment
and its message once it has ended.

The first version had two chunks a row and four slots at one stream. It did
not finish in five minutes on two threads (more than 8 million states), so we
cut it to one chunk a row. At two streams with two fragments a chunk, four
slots and a run of two, the search had passed 15 million states after ten
minutes on two threads and was stopped. With two fragments a chunk, none of
these cuts finished in five minutes on one thread: both limits at one, three
slots, both of these, two frame numbers, or two frame numbers with a run of
one. Neither did two chunks a row of one fragment each. One fragment a chunk
with a run of two finished in 271 s on two threads (3,162,676 states), too
close to the limit. The two-stream run therefore has one fragment a chunk and
a run of one rejected fragment, and it takes 831,070 states.

With one fragment a chunk, a chunk is complete at its only commit, so the
two-stream run has no filling slot outside the open fragment, no duplicate of
a partly received chunk, and no row evicted that holds a committed chunk (with
one chunk a row, such a row is complete). With a run of one, a duplicate or
no-slot fragment never ends a run. These cases are checked at one stream
only.

Properties
----------

=============== ================================================================
group           property
=============== ================================================================
ownership       No two live slots hold the same chunk of the same stream.
ownership       A payload word is never written to a range whose bit is set.
ownership       A free slot is owned neither by the demultiplexer nor by an open
                fragment, and a released slot is owned by the demultiplexer.
ownership       A filling or complete slot lies in the row window of a
                synchronised stream, or is the slot just taken by the open
                fragment.
data            A set bit holds the word of a good fragment, and a released row
                has every bit set.
data            A bad or aborted fragment does not synchronise the stream.
order           The output receives the rows of each stream in order, once
                each, and after a loss of sync a row 0 first.
deadlock        Every slot can come free again, and disable can always complete.
=============== ================================================================

Deadlock is checked as a liveness property (from every reached state a state
that meets it can be reached). A cover that is never reached fails the run.
Besides a released row, a no-slot fragment and a late fragment, the two-stream
run must reach a no-slot fragment while the other stream holds a slot (the
last free slot taken by the other stream), a late fragment while the other
stream holds a slot, and both streams synchronised at once.

Results
-------

``make model`` runs the two-stream model with and without core resets and the
one-stream model, and ``make model-faults`` runs the two-stream model with
each fix below, and each of the two stream scopes, switched off in turn, and
passes only when the verifier finds a counterexample. Both run outside CI, on two threads.

======================== =========================================== ========= ========= ======
run                      result                                      states    rules     time
======================== =========================================== ========= ========= ======
clean                    no error                                    831,070   4,846,275 70 s
core reset               no error                                    831,071   5,677,347 67 s
one stream               no error                                    185,374   755,939   5 s
without kill             a freed slot is owned by the open fragment  310       812       0 s
without unsync free      a filling slot lies outside the window      275       693       0 s
without released state   a slot owned by the demultiplexer is freed  37,144    117,810   1 s
without sync at end      a bad fragment synchronised the stream      15        98        0 s
without unsync scope     a freed slot is owned by the open fragment  691       1,738     0 s
without kill scope       a filling slot lies outside the window      340       857       0 s
======================== =========================================== ========= ========= ======

"Rules" is the verifier's count of rules fired. The one-stream run gives the
same states as the one-stream model did before the second stream was added.
The counterexamples of the four fixes use one stream only, and the directed
cases in ``tests/cases/protocol`` were written from them at one stream.

The two-stream run found no error, so it adds no directed case. Its own rules
are seen to fail by the last two rows, which take the stream out of one rule
each (``SCOPE_UNSYNC`` and ``SCOPE_KILL`` set to false):

* Unsync scope. Stream 1 synchronises on a complete chunk. Stream 0 opens a
  row 0 fragment, which takes a free slot. Stream 1's row is then released
  and its next two rows come due with no fragment, so it loses sync and frees
  stream 0's slot under the open fragment.
* Kill scope. Stream 1 synchronises on a complete chunk of frame 0, row 0.
  Stream 0, not yet synchronised, opens a fragment of its own frame 0, row 0,
  which takes a slot. Stream 1's row comes due and kills stream 0's fragment,
  so the rx reset abort that follows does not return the slot, which stays
  filling for an unsynchronised stream.

Faults found in the protocol
----------------------------

The protocol as decided fails in four places. The model holds the fix of each.

* Open fragment of a row that goes. The first fragment of a chunk is committed,
  the header of the second is looked up and its word written, and then the row
  is due and evicted, so its slots are freed. The end word then sets a bit in a
  free slot, and the slot is kept with the key of a row behind the pointer, where
  it leaks. Fix: when a row is released or evicted, an open fragment of that row
  is killed. Its end word commits nothing and the fragment is counted late.
* Loss of sync with filling slots. The stream holds a filling chunk of its
  pointer row and then receives the rejected fragments that return it to
  unsynchronised. The new pointer is set from the next row 0, so the old chunk
  never comes due and its slot leaks. After enough restarts every slot leaks and
  every fragment is dropped as no-slot. Fix: on the return to unsynchronised,
  every filling or complete slot of the stream is freed and an open fragment of
  the stream is killed. Slots already released stay with the demultiplexer.
* Released slots in the lookup. A released row keeps its slots in the complete
  state until the demultiplexer has read them, with their key. When the stream
  comes back to the same frame and row before that (a camera restart to frame 0
  after a short run, or a wrap of the frame number), a new fragment matches the
  old slot and is dropped as a duplicate, and the next due releases the old data
  a second time. Fix: a fourth slot state, released. A released slot takes part
  in neither the lookup nor the completion check, and only the demultiplexer can
  free it.
* Sync from a bad fragment. While unsynchronised, a row 0 header sets the
  pointer at once, but an FCS error or an rx reset abort is known only at the end
  word, so a bad frame can set the pointer to a wrong frame number. Fix: the
  pointer, like every other effect of a fragment, is set only by its good end
  word.

Decisions
---------

* All effects of a fragment (bitmap bit, a kept slot, the pointer set at sync,
  the count of rejected fragments) take place at its good end word. The header
  lookup takes a slot for a new chunk at once, and a bad end word returns it.
* A duplicate or no-slot fragment in the window ends a run of rejected
  fragments, so only late and out-of-window fragments count towards the 16.
* A row is due only while its stream is synchronised. Every due row that is
  not complete counts as incomplete, and one with no committed fragment also
  counts as missing.
* Disable stops the stream at its next due row, which is released or evicted as
  usual, and then every slot of the stream that is not released is freed. An
  unsynchronised stream has no row boundary, so it stops at once. Stopped is
  acknowledged when no fragment is open and the demultiplexer has freed every
  slot.
* A core reset clears the slot table, the pointers and the open fragment, and
  the rx side treats it as an abort.

Not modelled
------------

* The same-cycle meetings are covered by the pipeline model below, not by
  this one.
* More than two streams, and more than one chunk a row. At two streams, more
  than one fragment a chunk and a run of more than one rejected fragment
  (see Size). The completion rule of a row with several chunks, and the slot
  contention of four streams, must be covered by the testbench.
* The order of streams due together. Dues of the two streams come in any
  order, so the lowest-index rule of *Requests that meet* is not checked.
* Time. The model does not show that a restarted camera is recovered at its next
  frame start. Note also that the slot rule assumes the demultiplexer has read a
  released row before the second row after it starts, because the window admits
  the two rows after a released row while that row still holds its slots.
* Malformed fragments, the presentation time and the media-clock loop.

Pipeline model
==============

The second model (``model/murphi/reasm_pipeline.m``) follows ``reasm_ctrl``
cycle by cycle. One rule firing is one ``core_clk`` edge, and every register is
computed from the state before the edge, with later assignments winning as in
the RTL. We modelled ``rtl/reasm_ctrl.sv`` as of commit a310185 (blob
4b91e35).

The controller is one state machine that runs one operation at a time, so its
three pipelines never overlap:

=============== ================================= ==========================================
operation       states                            work
=============== ================================= ==========================================
header lookup   ``S_HDR_CMP``                     key compare, free slots, window compare
\               ``S_HDR_PICK``                    encode the match, its bitmap, lowest free
\               ``S_HDR_DECIDE``                  verdict, take a free slot
\               ``S_HDR_BASE``, ``S_HDR_ADDR``    buffer address of the fragment
end word        ``S_END``                         commit, sync, run of rejected fragments
row decision    ``S_DUE_CMP``                     row compare against the pointer
\               ``S_DUE_SUM``                     completion, open fragment hit
\               ``S_DUE_DECIDE``, ``S_CLOSE``     release or evict, move the pointer, kill
=============== ================================= ==========================================

Alongside the state machine, in any cycle, the demultiplexer frees released
slots, ``rd_abort`` sets a pending abort and the outputs (buffer write, media
clock message, row command) complete their handshakes. A word is taken only in
``S_IDLE`` with no output and no abort pending. In ``S_IDLE`` a drain comes
first, then a pending abort, then a due row, then a word.

The same-cycle meetings resolve as follows:

* A header is taken at the earliest two cycles after ``S_END``, because the
  media clock message of the commit holds ``rd_ready`` low for a cycle. The
  compare therefore reads the committed bitmap, so the RTL stalls and needs no
  bypass.
* A commit and the decision of the same row never fall in one cycle. A due
  row waiting in ``S_IDLE`` wins over a waiting end word, so the decision sees
  the table before the commit, kills the open fragment, and its end word is
  counted late.
* The demultiplexer frees only released slots and the lookup takes only a slot
  that was free in ``S_HDR_CMP``, so the two never write the same slot. A slot
  freed in or after the compare cycle is seen by the next header.
* A drain acts in ``S_IDLE`` only, after the running operation. A loss of sync
  happens in ``S_END`` or ``S_DUE_DECIDE``. A core reset can hit any cycle.
* An rx abort is held until ``S_IDLE`` and then returns a slot that the open
  fragment took. No word is taken while it is pending.

Environment and size
--------------------

The listener sends a header, one payload word and a good or bad end word, and
may be reset (a ``rd_abort`` pulse) in any cycle. A synchronised stream is sent
rows from one behind the pointer to one past the window, an unsynchronised one
row 0 of any frame or row 1 of frame 0. The media clock raises a due in any
cycle, the demultiplexer frees a slot of a row it has received in any cycle,
and disable raises ``core_drain`` in any cycle. The core stops once the
controller is idle and starts again with a clear. Every output is taken in the
cycle after it is raised.

The size is that of the one-stream protocol model (two slice rows, three
frame numbers, one chunk a row, two fragments a chunk, two slots, a run of two
rejected fragments), with one payload word a fragment. Slot indices are not
symmetric here, because the RTL takes the lowest free slot.

Properties
----------

=============== ================================================================
group           property
=============== ================================================================
ownership       No two live slots hold the same chunk.
ownership       A free slot is owned neither by the demultiplexer nor by an open
                fragment, and a released slot belongs to the demultiplexer or
                to the row command on its way.
ownership       A filling or complete slot lies in the row window, or was just
                taken by the open fragment.
ownership       A payload word never lands in a complete or released slot or on
                a committed range.
data            A commit finds the word of its own fragment, written after its
                header, in the slot of its own key. A released chunk holds only
                committed words.
data            The stream synchronises only on a row 0.
order           The output receives rows in order, once each, and after a close
                a row 0 first.
counting        A good end word either commits or raises exactly one count.
deadlock        Every slot can come free, the controller can return to idle and
                a disable can complete.
=============== ================================================================

Results
-------

``make model`` runs the pipeline model with and without core resets after the
protocol model, and ``make model-faults`` switches its fix off as well.

======================== =============================================== ========= ======
run                      result                                          states    time
======================== =============================================== ========= ======
pipeline clean           no error                                        2,949,616 188 s
pipeline core reset      no error                                        2,949,616 154 s
without kill count       a good fragment neither committed nor counted   3,782     1 s
======================== =============================================== ========= ======

Times are on two threads.

Fault found in the RTL
----------------------

Commit 50b2ac6 of ``reasm_ctrl`` dropped the count of a killed fragment. The
first fragment of row (0,0) is committed and the second is looked up, and the
row is then due and evicted before its payload word. The fragment is killed,
and at its good end word the verdict is still accept, so ``S_END`` neither
commits nor raises ``evt_late``. The fix, in commit 96994c1, raises
``evt_late`` for a killed fragment's good end word and leaves the run of
rejected fragments alone, because an eviction is the controller's own doing and
tells nothing of the camera. The model holds the fix as ``FIX_KILL_COUNT``, and
the trace is the directed case ``killed_fragment_counted_late.txt``.

Left out of the pipeline model
------------------------------

* Back-pressure on the outputs and ``mc_busy``. A longer stall only holds the
  state machine in ``S_IDLE``, which the model reaches by a listener that sends
  nothing.
* The 31 cycles after a clear in which rx words are held off, the geometry
  tables, malformed fragments and the buffer address arithmetic (a word is
  addressed by slot and fragment index).
* Two chunks a row, so the completion sum over chunks and the slot list of a
  row command. Several streams, so the lowest-index choice among due streams.
* A header inside an open fragment, which the rx FIFO does not produce, two
  frees in one cycle and fragments of more than one payload word.
* The counters other than the outcome of a good end word, and the contents of
  the media clock messages.
* The presentation-time condition on the row 0 fragment that synchronizes a
  stream (*avtp_vdec specification*, Release pointer and window), so the model
  synchronises on any good row 0 fragment.
