Protocol models
===============

The hint engine keeps copies of memory lines that the home agent, the mesh and the
memory controller can change at any time, so its coherence and ordering rules are checked
by two small Murphi models before the tracker RTL is trusted. The message model follows
whole messages between the cores, the home agent, memory and one slice. The pipeline model
follows one slice cycle by cycle, with its tables, stalls and bypasses. Both run in the
model checker Rumur.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. Run ``make model`` from the top of
the repository. The target installs nothing. It stops with a message if ``rumur`` is missing,
then generates each verifier in ``build/model/``, compiles it with ``-O2 -mcx16`` and runs
it. A run fails when the verifier reports an error, when it does not finish within
``MODEL_SECONDS`` (300), or when a seeded fault is not found. ``MODEL_THREADS`` sets the
verifier threads (2). Each run leaves its model, verifier and log in ``build/model/``, and
the log holds the full trace of any error.

The target runs three configurations of the design and six seeded faults. A seeded run
passes only when the verifier stops with the expected message.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - Result
     - States
     - Time (2 threads)
   * - ``protocol``
     - 2 lines (1 contested), 2 entries, 2 cores, queue of 2, 3 data versions
     - no error, drains
     - 261,768
     - 7 s
   * - ``pipeline``
     - 2 lines, 2 entries
     - no error, drains
     - 115,749
     - 77 s
   * - ``pipeline_three``
     - 3 lines, 3 entries, one input a cycle, no snoops, early reads granted at once, no
       drain check
     - no error
     - 552,061
     - 180 s
   * - ``protocol_no_rule_h``
     - as ``protocol``
     - two writers of one line
     - stops at the error
     - under 1 s
   * - ``protocol_demand_passes_snoop``
     - as ``protocol``
     - two writers of one line
     - stops at the error
     - under 1 s
   * - ``protocol_no_stale_flag``
     - as ``protocol``
     - stale line returned as a normal hit
     - stops at the error
     - 1 s
   * - ``pipeline_live_compare``
     - as ``pipeline``
     - hit vectors not one-hot
     - stops at the error
     - 5 s
   * - ``pipeline_early_return_request``
     - 3 lines, 3 entries, one input a cycle, no snoops
     - return grant without a line ready
     - stops at the error
     - 23 s
   * - ``pipeline_held_return_request``
     - as ``pipeline``
     - return request late for a line read
     - stops at the error
     - 9 s

The whole target took 5 minutes 51 seconds with the machine under load, of which about
one minute is compilation.

Message model
-------------

``model/phe_protocol.m`` has two cores, a home agent, memory with its directory, the
controller's reads and one slice with two tracker entries. A core sends hints for any line
at any time, asks the home agent for a line and writes a modified line back. The home agent
sends each demand to the slice, reads memory itself after a miss, a stale return or an error
return, recalls the owner that the directory names, grants the line and writes the
directory. Demands and snoops reach the slice through one queue in port order. Hints take
their own path and may overtake or trail anything. The slice applies the entry state table
of the specification to each hint, demand, snoop, writeback, fill (with and without
``mc_rd_err``), timeout and line return.

A message that its receiver does not expect stops the run. This covers read data for an
entry without a read out, a demand response or line return that the home agent is not
waiting for, and a second response to one demand. The model also checks the following:

* ownership: at most one core holds a line modified, and a grant never makes a second one;
* data: a line used by the home agent is the current memory data, and a line returned
  without ``ret_stale`` or ``ret_err`` is never older than a writeback whose snoop matched
  before beat 0 left;
* order: a demand or snoop matches at most one entry, and an entry holds a read out only
  while it waits, is demanded or is dropped;
* progress: from every state the system can drain, with every demand answered once, every
  hit returned, every read filled and every entry free.

Only line 0 is contested by the cores. Line 1 takes hints only, so it competes for entries
and for the controller. With both lines contested the run passed 5.6 million states
without finishing. Memory data has three versions, so after two data writes a writeback
changes only the directory.

Slice pipeline model
--------------------

``model/phe_slice_pipeline.m`` moves one slice forward one clock cycle per step. Each step
takes a hint, a demand, a snoop, read data, ``rd_next``, an early-read grant and a return
grant as inputs, within the rules of the top that drives them. ``rd_next`` is high only
while a read is out or on the request bus, and read data follows it in the next step. Its
state is the slice's registers and tables: the input registers, the read-data input
register, the hint stage with the history row (both lines share one row, so their hints
alias), the entry states, the launcher queue, the request bus, the tracker write buffer,
the return queue, the line read, the macro output and the line hold register. Ghost flags
record whether each entry's line and tracker rows were written for its current
allocation.

The model keeps ``rd_next`` only while a fill waits for a line read, the one case in
which the slice looks at it. In every other cycle the next step's read data is chosen
freely. That gives the same inputs with fewer states (115,749 in the two-entry run
against 150,741 with ``rd_next`` kept in every cycle).

The model checks the following:

* the demand and snoop hit vectors are at most one-hot;
* an entry is never allocated while its read is out, and never freed before its read data
  has been taken;
* a line is read only for a returning entry, after its fill was written, and with its
  tracker row written or in the write buffer;
* every hit gets exactly one line return, and an entry is freed only when its line has left;
* the launcher is never granted while empty, the read-data input register is never
  overwritten, and a return grant always finds its line ready for beat 0 in the next cycle;
* ``ret_req`` is high in every cycle in which a line read keeps the macro port, so a fill
  that only waits never delays a hit;
* from every state the slice can drain (two-entry run only).

The two-entry run cannot have three reads out, because a line holds at most one entry, so
the read port conflict with two fills needs three lines and three entries. That run limits
each cycle to one input, grants each early read as soon as the top may, and leaves out
snoops and the drain check, which together would take over five minutes. Prompt grants
only remove orders in which an early read waits longer for its grant. The read data can
still arrive any number of cycles after the read.

Decisions
---------

Each point below had to be decided to write the models. Each one is a rule of the
specification, and the RTL must follow it.

Interface
~~~~~~~~~

#. Port order is the order of matching. Demands and snoops for one slice are matched in the
   order the ports accepted them, with a snoop first when both were accepted in one cycle.
#. Rule H is met when the snoop is accepted at the snoop port in or before the cycle in
   which the next demand for that line is accepted. The home agent holds further demands
   for the line until then.
#. A change is either a directory write after a grant (snoop with ``snp_wb`` = 0, or 1 when a
   recall wrote memory) or a memory write of a writeback (``snp_wb`` = 1).
#. An early read takes the memory and directory state at some time between its request and
   its data. Only reads requested after the change are bound to see it.
#. The home agent uses a returned line only when ``ret_stale`` and ``ret_err`` are both 0 and
   ``ret_dir`` names no owner. Otherwise it reads memory itself and recalls the owner that
   the directory names.
#. A line return is stale when a writeback for its line matched before beat 0 left. Data
   newer than the demand is allowed.
#. Read data never arrives for an entry that is free, filled or returning, because an
   entry with a read out is never reused. ``EV_RD_DROP`` therefore counts only data after a
   reset or from a faulty controller.

Slice
~~~~~

#. An entry becomes FILLED, or RETURNING from DEMANDED, in the cycle in which its line is
   written into the line macros. A demand that meets FILLED therefore always finds the line
   in the macros.
#. A fill in the read-data input register waits while a line read holds the macro port,
   also when its entry is DROPPED and it writes nothing. It takes the port from the read
   only when new read data arrives in the same cycle, so ``rd_valid`` steers the port in
   its own cycle. The read then repeats in the next cycle.
#. The top sends ``rd_next`` one cycle before ``rd_valid``. ``ret_req`` is raised in the
   cycle of the line read unless a fill waits in the read-data input register in that
   cycle and ``rd_next`` was high in the cycle before, which is exactly when the fill
   takes the port. It is then raised in the next cycle, with the repeated read. This is
   the fix for the ``pipeline_early_return_request`` counterexample below, and one
   waiting fill does not delay the hit.
#. The line hold register takes one line. The next line's macro read may start in the cycle
   in which beat 0 leaves, so lines can follow each other at one beat per cycle.
#. An entry stays RETURNING until beat 1 has left the slice and is freed in that cycle. A
   writeback that arrives while the line waits for its grant still finds the entry, and
   ``ret_stale`` is taken from the entry for each beat.
#. The live-entry compare and the choice of the lowest free entry use the entry states at
   the start of the allocation cycle. An entry freed in that cycle is reused one cycle later.
#. At the tracker macro the return read has priority (it repeats with a repeated line
   read), then the write buffer, then a new allocation. An allocation goes into the write
   buffer when the buffer is empty or drains in that cycle, and is dropped only when the
   buffer stays full.
#. A hint's history lookup sees the write of the hint one stage ahead of it.
#. A slice granted in cycle g pops its launcher in cycle g, drives the request bus in
   cycle g+1, and its read counts as out from the end of cycle g+1.

What the models leave out
-------------------------

Neither model covers resets, clock gating, credits, the register port or the top's
steering beyond port order. The message model has no cycle timing. It drops hints at
random in place of the history filter and the write buffer, takes timeouts at any time,
sends each return as one message (so a writeback between the two beats is not covered) and
lets the home agent serve one request per line at a time. The pipeline model leaves out
timeouts, whose entry changes are those of a snoop, read errors, the stale flag, the
difference between a snoop and a writeback, the demand response register (one response
follows each demand by construction) and all data values.

Counterexamples and tests
-------------------------

The design passes in every configuration. The counterexamples below come from the seeded
faults, two of which are earlier versions of the return request rule. Each one names the
testbench run that must cover it.

.. list-table::
   :header-rows: 1

   * - Run
     - Counterexample
     - Testbench run
   * - ``protocol_no_rule_h``
     - One core misses, and the home agent reads memory and decides to grant. A hint for
       the line allocates and its early read takes the directory before the grant is
       written. The other core's demand is sent before the snoop for the grant, hits the
       filled entry and gets a directory with no owner, so the home agent grants a second
       writer.
     - ``order``
   * - ``protocol_demand_passes_snoop``
     - As above with rule H kept. The snoop for the grant is queued first, but the demand
       is matched before it, hits the old entry and a second writer is granted (design
       review case R3).
     - ``order``, ``collide``
   * - ``protocol_no_stale_flag``
     - A demand from one core is queued. The owner writes the line back while a hint's
       early read holds the old data. The demand hits the filled entry, the writeback's snoop matches
       next, and without ``ret_stale`` the old line is returned as a normal hit.
     - ``collide``
   * - ``pipeline_live_compare``
     - A snoop drops line B's entry while its read is out. A hint for B looks up the
       shared history row while it holds line A, so it is not a repeat, and a live compare
       that skips DROPPED entries allocates a second entry for B (design review case R8).
     - ``collide``
   * - ``pipeline_early_return_request``
     - Entries 0, 1 and 2 have reads out. Entry 0 fills and a demand hits it in cycle 2.
       Read data for entry 1 arrives in cycle 2, with ``rd_next`` high, and for entry 2 in
       cycle 3. In cycle 3 the fill for entry 1 takes the port from the line read, yet a
       ``ret_req`` that ignores the fills is already high. The grant comes in cycle 4 and
       beat 0 must leave in cycle 5, but the line is read only in cycle 4 and is ready
       for cycle 6.
     - ``latency``, ``collide``
   * - ``pipeline_held_return_request``
     - Entries 0 and 1 have reads out. A demand hits entry 0 in cycle 2, in which its fill
       is written, and read data for entry 1 arrives in the same cycle with ``rd_next``
       low. In cycle 3 the line is read and the fill for entry 1 only waits, but a
       ``ret_req`` held back for any waiting fill is low, so the first beat would leave a
       cycle late (cycle 8 at the ports).
     - ``latency``, ``collide``

The runs ``workload`` and ``random`` must keep the assertions that every demand gets exactly
one response, every hit exactly one line return and every read its data, which are the
progress checks of both models under load.
