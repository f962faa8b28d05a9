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

The listener may send any header from one row behind the release pointer to one
row past the window, good or bad, in any order and any number of times. This
covers late, duplicate and out-of-window fragments and a camera that restarts
its frame numbers. A slot for a new chunk is any free slot, so the slot index is
a scalarset and symmetry reduction applies.

Size
----

================================ ================= =====================
parameter                        model             design
================================ ================= =====================
streams                          1                 up to 4
slice rows a frame (ROWS)        2                 set at enable
frame numbers                    3, wrapping       2^16
chunks a row                     1                 ENGINES x SLICE_HEIGHT
fragments a chunk                2                 up to 16
slots                            2 (the slot rule) up to 32
rejected fragments to lose sync  2                 16
missing rows to lose sync        2                 2
================================ ================= =====================

The first version had two chunks a row and four slots. It did not finish in five
minutes on two threads (more than 8 million states), so we cut it to one chunk a
row. The completion rule of a row with several chunks is therefore not checked
by the model, and it must be covered by the testbench.

Properties
----------

=============== ================================================================
group           property
=============== ================================================================
ownership       No two live slots hold the same chunk.
ownership       A payload word is never written to a range whose bit is set.
ownership       A free slot is owned neither by the demultiplexer nor by an open
                fragment, and a released slot is owned by the demultiplexer.
ownership       A filling or complete slot lies in the row window of a
                synchronised stream, or is the slot just taken by the open
                fragment.
data            A set bit holds the word of a good fragment, and a released row
                has every bit set.
data            A bad or aborted fragment does not synchronise the stream.
order           The output receives the rows of a stream in order, once each,
                and after a loss of sync a row 0 first.
deadlock        Every slot can come free again, and disable can always complete.
=============== ================================================================

Deadlock is checked as a liveness property (from every reached state a state
that meets it can be reached).

Results
-------

``make model`` runs the model with and without core resets, and
``make model-faults`` runs it with each fix below switched off and passes only
when the verifier finds a counterexample. Both run outside CI.

======================== =========================================== =============
run                      result                                      states
======================== =========================================== =============
clean                    no error                                    185,374
core reset               no error                                    185,375
without kill             a freed slot is owned by the open fragment  266
without unsync free      a filling slot lies outside the window      4,654
without released state   a slot owned by the demultiplexer is freed  51,937
without sync at end      a bad fragment synchronised the stream      27
======================== =========================================== =============

Each counterexample is a directed case in ``tests/cases/protocol``.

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
* A row is due only while its stream is synchronised. A due row with no
  committed fragment counts as missing, and one with some counts as incomplete.
* Disable stops the stream at its next due row, which is released or evicted as
  usual, and then every slot of the stream that is not released is freed. An
  unsynchronised stream has no row boundary, so it stops at once. Stopped is
  acknowledged when no fragment is open and the demultiplexer has freed every
  slot.
* A core reset clears the slot table, the pointers and the open fragment, and
  the rx side treats it as an abort.

Not modelled
------------

* The cycle-by-cycle model of the lookup, commit, release and free pipeline has
  not been written. The same-cycle meetings (a commit and a release of the same
  row, a slot freed by the demultiplexer and taken in the same cycle, a disable
  or core reset during either) are not yet checked. Note that with a lookup that
  reads the bitmap before a commit of the previous fragment has been written, a
  duplicate can pass as new, so the pipeline needs a bypass from the commit to
  the lookup or a stall.
* More than one stream and more than one chunk a row (see Size).
* Time. The model does not show that a restarted camera is recovered at its next
  frame start. Note also that the slot rule assumes the demultiplexer has read a
  released row before the second row after it starts, because the window admits
  the two rows after a released row while that row still holds its slots.
* Malformed fragments, the presentation time and the media-clock loop.
