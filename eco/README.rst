Change orders
=============

The two change orders of the statement of work are applied after netlist
freeze, each as a script on a routed database, the second on top of the
first. The frozen base revision keeps its RTL and scripts, so that make
still rebuilds its database. Each change is a folder of patches that make
applies to a copy of the sources (``make -f eco/eco.mk eco1`` or ``eco2``):

============ ============================================================
Patch        Contents
============ ============================================================
spec.patch   the new rules in the specification and the interface
rtl.patch    the RTL change
tb.patch     the reference model's change and the testbench's new cases
============ ============================================================

Change 1 (``eco/1``) lets a grant with a shared part ``s`` of at least one
credit pass only when ``SC - s >= 257``, with ``SC`` counted after the
releases of the decision edge. It changes the shared-credit compare of
``rtp_admit`` and the compare beside a hold, where another function's
shared draw must leave the held part free above the floor. Change 2
(``eco/2``) charges the deficit arbiter ``64 x ceil(len / 64)`` bytes. It
changes the charge of each port in ``rtp_arbiter``.

Gate-level edit
---------------

Each change is made on the routed database of its start (the base for
change 1, change 1's for change 2) by ``make -f flow/eco.mk eco1`` or
``eco2``. The edit is made at the point of change, in the change's own
script, and proved against the patched RTL's synthesis.

#. The patched copy is synthesized with the base's synthesis stage.
#. The change's script (``flow/eco1.py`` or ``flow/eco2.py``) finds the nets
   it edits in the start's routed netlist. Registers keep their RTL names,
   so register outputs are found by name. Combinational signals are found
   by function: for change 1, ``eco/1/probe.patch`` adds a register that
   samples the credit decision (``sc_ok && !credit_blocked``) to a copy of
   the start's RTL and to a copy of the changed RTL. The nets of the start
   and of the new netlist that match the probe on random patterns are taken
   once an AIG miter (ABC) proves each equal to it. The pins where a signal
   enters the changed logic are found by what the cell's other inputs
   depend on, or by the registers that the cell reaches.
#. New cells are added at those pins. The base keeps the credit
   decision's operands (``excess``, ``sc_reach``, ``sc_avail``) and results
   (``sc_ok``, ``credit_beside``) as nets, while synthesis merges the logic
   around them differently on each start. Change 1 copies the new
   netlist's credit decision, the floor on the excess included, down to
   the nets that the start already computes, the kept operands among them,
   and moves the loads of the start's decision to the copy. A start net stands in for a
   net of the new netlist only once a miter proves the two equal, and no
   net behind the start's decision is taken, so that no loop can form.
   Some sinks can still read a second copy of the start's compares (the
   bucket's borrow pool does on the routed base). When the proof below
   finds such sinks, the first net behind that copy that a net of the new
   netlist matches is copied from the new netlist in the same way, its
   loads are moved to the copy, and the whole edit is proved again.
   Change 2 feeds each port's charge pins with the length rounded up to
   whole credits, and ties the bits below one credit low. Cells left
   without a load are removed.
#. The edited netlist is compared with the new one at every sink on random
   patterns (``scan_en`` and ``test_mode`` held low), and every sink behind
   the edit is proved equal by an AIG miter. An edit without a proof stops
   the run.
#. ``flow/eco.tcl`` applies the edit by name, places each new cell at the
   centre of the pins that it connects to, clears the fill near it and
   legalizes with every other cell held. Where a path through the touched
   nets misses 5 ps of setup slack on placement wires, it first sizes the
   new cells alone, which moves no cell of the start, and then repairs setup
   by sizing and buffering the new cells, the drivers of touched nets and
   the cells that read a new net, leaving the clock tree's buffers out. A
   resized cell that no longer fits its place is moved by the legalizer and
   counts as moved. It then reroutes the touched nets incrementally, fills,
   and writes the database, DEF, netlist and a report of the cells added,
   removed, resized and moved and the nets rerouted. The GDS is merged as
   for the base.

Macros, pins and their order, the outline, the clock tree and the placement
of the start stay as they are, but for the cells that a change removes or
that a resize moves. Sign-off's ``frozen`` check lists those cells in each
configuration. At most 300 cells are added or moved for each change.
Neither change adds a flip-flop, so no clock leaf or scan chain changes.
The first trials are recorded in ``runs/eco-1.rst``, and the edits on the
base after design review E15 in ``runs/eco-4.rst``.
The forms of change 1 tried on the base of the released-bit fix are in
``runs/eco-7.rst``, both changes on the base of the held-pool fix in
``runs/eco-8.rst``, change 1 on a base with the credit decision's nets kept
in ``runs/eco-9.rst``, and both changes on the base of the bank-miss replay
in ``runs/held-pool-3.rst``.

Reserve
-------

The plan keeps 60 ps of setup slack on the two loops that the changes
extend, and the flow holds them to it. On the routed base of 8758af8 (run
``signoff-13``, sign-off's parasitics at SS) the shared-credit loop into
``u_admit.sc_free`` has +107.4 ps and the arbiter's deficit loop into
``u_arbiter.deficit`` +91.4 ps. The rest of the block has +32.7 ps at its
worst setup endpoint. Change 1 also reaches other endpoints through the
grant decision (``grant4``, ``tokens4``, the wake registers and the bucket
pool), which hold no reserve of their own.

After the changes (runs ``signoff-14`` and `signoff-15`, the parasitics of
each revision's whole sign-off run at SS), the shared-credit loop has
+98.7 ps, so change 1 took 8.7 ps of its reserve. Change 2 leaves
+38.9 ps on the arbiter's loop. Its worst path there starts at
``g_ingress[1].u_ingress.head_data[16]``, whose SDFHx1 drives the new
cells of the rounded length at a slow slew, and runs through four new
cells of the regular threshold voltage at the smallest size
(``held-pool-3``). The change stage repairs only paths that miss 5 ps, so
it left them. Setup at SS is +30.5 ps on change 1 and +30.3 ps on
change 2.

============================== =========== =========== ===========
Loop, worst setup at SS        Base        Change 1    Change 2
============================== =========== =========== ===========
shared credits (``sc_free``)   +107.4 ps   +98.7 ps    +98.7 ps
arbiter (``deficit``)          +91.4 ps    +91.4 ps    +38.9 ps
============================== =========== =========== ===========

Shared-pool hold trials
-----------------------

Under change 1 the testbench's slow-host phase falls to about one grant in
eight cycles (design review E15). The folders under ``eco/e15`` hold trial
edits of the shared-credit hold and of the replay streamer, each one
``rtl.patch`` applied to a copy of change 1. They are in no revision.
``make -f tools/e15.mk`` copies change 1 alone and each trial, runs the
whole testbench on every copy and writes ``build/e15/summary.txt``:

============ ==============================================================
Trial        Edit on top of change 1
============ ==============================================================
beside       another function's shared draw passes a hold when it leaves
             the held part above the floor, and the scanner wakes another
             head that fits beside the held part
equal        as ``beside``, and a draw of at least the held part also passes
first-turn   a covered head is woken without a hold on its first turn, and
             takes the hold when it is not covered or has failed as a
             replay, with the draws of ``beside``
overlap      as ``first-turn``, and the next list is woken while a stream
             waits for the outcome of its last launched entry
============ ==============================================================

The results are in ``runs/hold-1.rst``.
