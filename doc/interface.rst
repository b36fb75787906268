Interface
=========

Maesteg-SF receives cluster words from six front-end chips, keeps the top-sensor clusters of the last 64 crossings, searches a window of top clusters for every bottom-sensor cluster (a seed) and sends at most one 20-bit stub every two crossings. This chapter gives everything that can be seen at the pins and in the registers, to the level that a testbench and the reference model (``model/maesteg_model.py``) need. The method follows *A readout chip for an L1 tracking trigger using asynchronous logic*, sections 1 and 2.1.2, for the stub method, the three-strip limit, Hamming protection and the crossing tag.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - core clock, 115 MHz (8.695 ns), or 130 MHz (7.692 ns) for the 130 MHz grade (Speed grades); the scan clock in test mode
   * - ``clk_xing``
     - in
     -
     - crossing clock, exactly a third of ``clk_core`` (26.085 ns, or 23.076 ns for the 130 MHz grade), rising edges aligned to ``clk_core`` within 0.5 ns
   * - ``rst_n``
     - in
     - ``clk_xing``
     - chip reset, active low, sampled on every rising crossing edge
   * - ``fe_top0_data[5:0]``, ``fe_top1_data[5:0]``
     - in
     - ``clk_xing``
     - top-sensor front-end ports 0 and 1
   * - ``fe_rowa0_data[5:0]``, ``fe_rowa1_data[5:0]``
     - in
     - ``clk_xing``
     - bottom row A front-end ports 0 and 1
   * - ``fe_rowb0_data[5:0]``, ``fe_rowb1_data[5:0]``
     - in
     - ``clk_xing``
     - bottom row B front-end ports 0 and 1
   * - ``stub_data[9:0]``
     - out
     - ``clk_xing``
     - stub output, one 20-bit word a slot in two beats
   * - ``ring_clk``
     - in
     -
     - register ring clock, 10 MHz, asynchronous to the other clocks
   * - ``ring_rst_n``
     - in
     - asynchronous
     - ring reset, active low
   * - ``ring_in``
     - in
     - ``ring_clk``
     - ring frames from the previous chip
   * - ``ring_out``
     - out
     - ``ring_clk``
     - ring frames to the next chip
   * - ``test_mode``
     - in
     - static
     - selects ``clk_core`` for every domain and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - static in function
     - scan shift enable
   * - ``mon_vdd``, ``mon_out``, ``mon_vss``
     - analog
     -
     - supply and output of the temperature and dose monitor

Budgets are given at the pins. Front-end inputs and ``rst_n`` have 13 ns of input delay and 2 ns of hold after the rising edge of ``clk_xing``. ``stub_data`` is valid 12 ns after the rising edge of ``clk_xing`` (an output delay of 14.085 ns) into 10 pF. Ring pins have 45 ns each way against ``ring_clk``. In scan shift every scanned port has 16 ns each way against the 25 MHz scan clock, with 2 ns of input hold.

Speed grades
^^^^^^^^^^^^

From release 2.0 one layout serves two grades, which differ in the core and crossing clocks alone. Every rule of this specification is counted in core cycles, crossings, slots or ring cycles, so the function is the same in both, and the times below follow from the periods.

.. list-table::
   :header-rows: 1

   * - Figure
     - 115 MHz
     - 130 MHz grade
   * - ``clk_core`` period
     - 8.695 ns
     - 7.692 ns
   * - ``clk_xing`` period (a crossing)
     - 26.085 ns
     - 23.076 ns
   * - slot
     - 52.17 ns
     - 46.15 ns
   * - ``stub_data`` output delay (valid 12 ns after the edge)
     - 14.085 ns
     - 11.076 ns
   * - ring handshakes and ring reset, one core period
     - 8.695 ns
     - 7.692 ns
   * - acceptance after a reset, 88 slots
     - 4.59 us
     - 4.06 us
   * - memory self-test, 10,249 core cycles
     - 89.1 us
     - 78.8 us
   * - 8 ring cycles after a frame's parity bit (order free)
     - up to 16 slots
     - up to 18 slots

The front-end and ring budgets at the pins, the scan clock and the supply are the same in both grades. Software that counts a quiet window in slots around a ``FE_MASK`` or configuration write must count it for the grade in use.

Crossings and slots
-------------------

A crossing is one period of ``clk_xing``. Crossing edges are numbered from edge 0, the first rising edge of ``clk_xing`` at which ``rst_n`` is sampled high. Two crossings form a slot. Slot *k* is sampled at edges 2\ *k* (beat 0) and 2\ *k*\ +1 (beat 1). The edge 2\ *k*\ +1 is called the capture edge of slot *k*. Core edges are counted on the same scale, three to a crossing, so core edge 3\ *n* coincides with crossing edge *n* and the capture edge of slot *k* is core edge *C*\ :sub:`k` = 6\ *k*\ +3.

The crossing counter has 10 bits and the slot counter 9. Both are reset by ``rst_n`` alone and never by the reset of one domain, so the front-end chips and the stub receiver stay aligned with the chip through every other reset.

A word in slot *k* with crossing parity *p* belongs to crossing *x* = 2\ *k* - 2 + *p* (modulo 1024). Both crossings of slot *k* therefore close together at its capture edge. The crossing tag is *x* modulo 16.

Front-end word
--------------

Every front-end port carries one 12-bit word a slot, bits 11 to 6 in beat 0 and bits 5 to 0 in beat 1, most significant bit on pin 5.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:4
     - ``centroid``
     - cluster centroid in half-strips within the front-end chip (0 to 255)
   * - 3:2
     - ``width``
     - cluster width in strips, 1 to 3; 0 marks an empty word
   * - 1
     - ``xparity``
     - crossing parity *p*
   * - 0
     - ``parity``
     - even parity: the exclusive OR of all 12 bits is 0

The all-zero word is a valid empty word. A word with a parity error is discarded, counted in ``FE_PARITY_ERRORS`` and flagged in ``FE_PARITY_PORTS``, whatever its width. A word with width 0 and good parity carries nothing.

Port 0 of each sensor layer covers half-strips 0 to 255 and port 1 covers 256 to 511. A top cluster at centroid *c* on port *i* has the top half-strip *t* = 256\ *i* + *c*. A seed at centroid *c* on port *i* of row *r* has the seed half-strip *b* = 256\ *i* + *c*.

Acceptance
^^^^^^^^^^

Words are accepted only while the logic behind the ports is out of reset and ready. After the core domain's reset is released at the start of slot *R*, the banks are cleared and words are accepted from slot *R* + 88 on. For ``rst_n``, *R* is 0. A slot is accepted or discarded as a whole on all six ports. ``STATUS.READY`` reads 1 while words are accepted. A word that is not accepted has no effect and is not counted.

Port mask
^^^^^^^^^

A port whose bit is set in ``FE_MASK`` is taken out of the data, so that a module whose front-end chip fails or sends noise goes on with the other ports. A word of a masked port is taken as an empty word with good parity, whatever it holds. It is written to no bank and enters no seed queue, and it is not counted in ``FE_CLUSTERS``, ``FE_PARITY_ERRORS`` or ``FE_PARITY_PORTS``. The chip then works exactly as if the masked port had sent that empty word, so the stubs and counters are those of the other ports' words alone, contention included. The mask does not change acceptance, ``STATUS.READY`` or the slot grid, and a bit of ``FE_PARITY_PORTS`` set before its port was masked stays set until ``COUNTER_CLEAR``.

The mask is applied once to each word, at the capture edge of its slot. The word of slot *k* is masked when its port's bit is already set in the core cycle that ends at core edge *C*\ :sub:`k`, so a write that reaches the register at edge *C*\ :sub:`k` or later applies from slot *k* + 1. A word accepted before the bit was set is handled in full, so its top cluster stays in its bank until it is overwritten or scrubbed, its seed is searched and its stubs are sent and counted. A cleared bit opens the port from the first slot whose capture edge sees it clear. All six bits of one write take effect at the same core edge. A ring write reaches the core within 8 ring cycles after the parity bit of its frame, so for a slot whose capture edge falls in those 8 ring cycles the order is free, and the words of the changed ports in that slot may be masked or not. Software that needs a clean change writes the mask while the port sends empty words.

``FE_MASK`` is configuration. It is reset by ``rst_n`` alone and holds through the reset of the core domain, the reset of the crossing domain, the memory self-test and ``ring_rst_n``.

Top clusters and banks
----------------------

A strip group is four top strips (eight half-strips), so there are 64 groups. Top half-strip *t* lies in group *g* = *t* div 8. Group *g* is stored in bank *g* mod 8 at group row *g* div 8, at bank address ``{x mod 64, g div 8}`` (the ring index in bits 8:3 and the group row in bits 2:0). Since each top port sends at most one word a slot and the two ports cover different groups, a group holds at most one cluster a crossing.

A bank entry is a 32-bit SEC-DED codeword of 26 data bits:

.. list-table::
   :header-rows: 1

   * - Data bits
     - Field
   * - 1:0
     - ``width`` (0 is empty)
   * - 4:2
     - centroid within the group (*t* mod 8)
   * - 8:5
     - stamp, crossing bits 9:6
   * - 25:9
     - reserved, written 0, ignored when read

The code is a Hamming code over codeword positions 1 to 31 with an overall parity bit. Codeword bit *i* - 1 holds position *i* for *i* = 1 to 31, and bit 31 holds the overall parity. Check bits sit at positions 1, 2, 4, 8 and 16, and data bits 0 to 25 fill the other positions in increasing order (data bit 0 at position 3, bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9 and so on). The check bit at position 2\ :sup:`j` makes the exclusive OR of every position whose index has bit *j* set equal to 0. Bit 31 makes the exclusive OR of all 32 bits equal to 0, so the empty entry is the all-zero word.

On a read the syndrome is the exclusive OR of the indices of the set positions, and the overall parity is recomputed.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Overall parity
     - Result
     - Counted in
   * - 0
     - good
     - no error
     -
   * - any
     - bad
     - single error, corrected (position 0 means bit 31)
     - ``BANK_CORRECTED``
   * - not 0
     - good
     - double error, the entry is taken as empty
     - ``BANK_UNCORRECTABLE``

Writes and clearing
^^^^^^^^^^^^^^^^^^^

Every accepted non-empty top cluster of slot *k* is written to its bank on port A at core edge *C*\ :sub:`k` + 3, or + 4 for the second when both clusters fall in one bank (top port 0 first). A write replaces the entry, whatever it held.

After every release of the core domain's reset, all 512 addresses of the eight banks are written with the empty entry, in parallel on port A. The slot delay before acceptance covers this.

Scrubbing
^^^^^^^^^

The banks keep their contents through reset and power up with random contents. Entries of older crossings are told apart by the stamp, which covers 1,024 crossings. To keep every stale entry younger than that, the scrubber writes the empty entry on port A of all eight banks at address ``{(x - 32) mod 64, (x div 64) mod 8}`` once for each crossing *x*: for crossing 2\ *k* - 2 at core edge *C*\ :sub:`k` + 1 and for crossing 2\ *k* - 1 at *C*\ :sub:`k` + 2. Every address is visited once in 512 crossings, and an entry is at most 480 crossings old when it is cleared. The scrubber never reads. Its ring index is 32 crossings away from any crossing that is written or searched, so it can never clear a live cluster, and its cycles never meet a top write.

Seeds and search
----------------

Every accepted non-empty bottom-row word is a seed of its crossing, with row *r* (A or B), half-strip *b* and crossing *x*.

Configuration
^^^^^^^^^^^^^

Each row has a window start ``START`` (signed, half-strips), a window width ``WIDTH`` (half-strips), an offset ``OFFSET`` (signed, half-strips), the stereo shift across the row ``SHIFT`` (half-strips, 0 to 63) and a point scale ``ZSCALE`` (0 to 3). The pT limit ``PT_LIMIT`` and the two factor tables (256 entries of 16 bits, one for each row, indexed by the seed's strip *b* div 2) complete the configuration.

Window
^^^^^^

The window of a seed holds the top half-strips from *lo* = max(*b* + ``START``, 0) to *hi* = min(*b* + ``START`` + ``WIDTH`` - 1, 511). When ``WIDTH`` is 0 or *lo* > *hi*, the window is empty. Otherwise it covers groups *lo* div 8 to *hi* div 8, which is *n* groups. With *P* = ``GROUPS_PER_CYCLE`` groups read a cycle, a search takes max(1, ceil(*n*/*P*)) issue cycles. A window of at most 8\ *P* - 7 half-strips spans at most *P* groups at any alignment and always takes one cycle. The chip is built with *P* = 4, so that is 25 half-strips. Groups outside 0 to 63 are never read, so a seed near a sensor edge never sees the far end of the sensor.

Candidates
^^^^^^^^^^

A bank entry read for a seed of crossing *x* in a group *g* of its window holds a top cluster when it decodes without a double error, its width is not 0 and its stamp equals bits 9:6 of *x*. Its top half-strip is *t* = 8\ *g* + centroid. The cluster is a candidate when *lo* <= *t* <= *hi* and the scaled bend lies in the pT window:

* *d* = *b* - *t* - ``OFFSET``\ (*r*)
* *z* = min(max(*d*, 0), ``SHIFT``\ (*r*)), the crossing point in the row
* bend = *d* - *z*
* product = bend x factor(*r*, *b* div 2), with the factor taken as unsigned
* *m* = \|product\|; the candidate lies in the pT window when *m* <= ``PT_LIMIT``

Error counts are taken on every entry decoded for groups *lo* div 8 to *hi* div 8, whatever its stamp.

Candidates of one crossing are ranked by *m*, then row (A first), then the lower *b*, then the lower *t*. This key is unique within a crossing. The two best candidates of every crossing become stubs.

Stub word
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 19:16
     - ``tag``
     - *x* mod 16
   * - 15
     - ``row``
     - 0 for row A, 1 for row B
   * - 14:6
     - ``seed``
     - *b*
   * - 5:4
     - ``point``
     - min(3, *z* >> ``ZSCALE``\ (*r*))
   * - 3:0
     - ``bend``
     - *m* >> 13 with the sign of the product, in two's complement (-7 to 7)

Code 1000 in ``bend`` is never produced by a stub. The idle word 0x00008 has it and zeros elsewhere. Beat 0 carries bits 19:10 and beat 1 bits 9:0, most significant bit on ``stub_data[9]``.

Issue order and timing
^^^^^^^^^^^^^^^^^^^^^^

Seeds are searched in order of slot, then crossing parity, then port (``rowa0``, ``rowa1``, ``rowb0``, ``rowb1``). The following rules fix which stubs leave and when, also under contention. The reference model follows them cycle by cycle.

1. The accepted seeds of slot *k* enter the seed queue at core edge *C*\ :sub:`k` + 2. The queue holds 16 seeds. A seed that finds it full is dropped and counted in ``SEEDS_DROPPED``. In each cycle the issue step acts before new seeds enter, and a seed leaves the queue in the cycle its search starts.
2. A seed of slot *k* can start its search from core edge *C*\ :sub:`k` + 5, after the slot's bank writes. The issue step starts one search at the head of the queue in each free cycle. A search occupies as many consecutive cycles as it has issue cycles.
3. A seed of slot *k* that has not started by cycle *C*\ :sub:`k` + 24 is dropped and counted in ``SEEDS_DROPPED`` in the first cycle in which it is at the head of the queue after that, also while an earlier search still occupies the issue step. Drops take no cycle, and several can happen in one cycle. The deadline leaves the search one cycle of margin before its stubs would meet the age limit. (Cycle *t* is the core cycle that starts at core edge *t*.)
4. Each search started is counted in ``SEEDS_SEARCHED``.
5. A ring read or write of ``TABLE_DATA`` takes its table's port for one cycle, and a search of either row that would start in that cycle starts one cycle later.
6. Let *e*\ :sub:`p` be the last issue cycle of the seeds of crossing parity *p* of slot *k*. The stubs of slot *k* are written to the FIFO in this order: the best stub of crossing 2\ *k* - 2, the best stub of crossing 2\ *k* - 1, the second stub of crossing 2\ *k* - 2, the second stub of crossing 2\ *k* - 1, leaving out any that does not exist. The best stub of a crossing of parity *p* is ready at core edge *e*\ :sub:`p` + 9, and each second stub at *e*\ :sub:`1` + 9, or *e*\ :sub:`0` + 9 when no seed of crossing 2\ *k* - 1 was searched. Writes follow one another no closer than one a cycle, each at its ready edge or at the edge after the previous write, whichever is later. Every stub written is counted in ``STUBS_WRITTEN``. A stub that finds 256 entries in the FIFO is dropped and counted in ``STUBS_DROPPED``.
7. Output slot *m* is launched at crossing edges 2\ *m* + 1 (beat 0) and 2\ *m* + 2 (beat 1), so it starts at *C*\ :sub:`m`. For output slot *m* the FIFO reader first discards every entry at the head that was written at or before core edge *C*\ :sub:`m` - 2 and whose slot *k* has *m* - *k* > 6 (modulo 512), counting each in ``STUBS_DISCARDED``. Then, if the next entry was written at or before *C*\ :sub:`m` - 2, it is sent and counted in ``STUBS_SENT``. Otherwise the idle word is sent.
8. While the crossing domain is in reset, the reader neither sends nor discards, and stubs written meanwhile stay in the FIFO. At the first output slot after the release it applies rule 7 with the full number of slots that have passed, not modulo 512, so every entry whose slot lies more than 6 slots back is discarded and counted then, however long the reset lasted, and no entry outlives the age limit through a long reset.

A stub therefore never leaves more than 14 crossings after the capture edge of its slot, and its tag names one crossing among the last 16. The latency of a crossing is counted from the capture edge of its slot to the edge that ends beat 1 of its first stub, 2(*m* - *k*) + 2 crossings. Without contention the first stub of a slot leaves in output slot *k* + 3 when it is ready by *C*\ :sub:`k` + 16, which holds whenever its crossing has at most three seeds, and otherwise in slot *k* + 4. A slot's second stub leaves in slot *k* + 4. Every crossing's first stub therefore leaves within 10 crossings, whichever way the four seeds of a slot fall on its two crossings. When stubs arrive faster than one a slot, every output slot sends the oldest stub still within the age limit, so the later stubs of each slot are the ones discarded. At the peak workload only the best stub of each slot's first crossing is then sent.

Register ring
-------------

The chips of a module are daisy-chained on ``ring_in`` and ``ring_out``. Every chip passes the stream through a 32-bit shift register clocked by the rising edge of ``ring_clk``, so ``ring_out`` repeats ``ring_in`` 32 ring cycles later. ``ring_in`` is idle at 0 between frames. A frame is 32 bits, sent most significant bit first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``start``
     - 1
   * - 30:27
     - ``hop``
     - number of chips still to pass before the target
   * - 26
     - ``write``
     - 1 for a write, 0 for a read
   * - 25
     - ``ack``
     - set by the chip that executed the frame
   * - 24:17
     - ``address``
     - register address
   * - 16:1
     - ``data``
     - write data, or the read data on the way back
   * - 0
     - ``parity``
     - even parity over all 32 bits

A frame starts with the first 1 that arrives after the previous frame has passed completely, so frames may follow back to back. When a whole frame is in the shift register, the chip executes it if ``hop`` is 0, ``ack`` is 0, the parity is good and the chip is out of ``rst_n``, as given below. It then sets ``ack`` and, for a read, replaces ``data`` with the register's value. Every frame leaves with ``hop`` decremented by one (modulo 16), and with its parity bit changed so that a frame that arrived with good parity leaves with good parity and one with bad parity leaves with bad parity. A frame that arrives with bad parity is counted in ``RING_PARITY_ERRORS``, whatever its ``hop``, and is never executed. A read whose value has not come back from the core by the parity bit, or a write that finds the previous write still being handed over, is passed on without ``ack`` and not executed. A frame that is not executed keeps the data that it was sent with.

A write takes effect in the core no later than 8 ring cycles after the ring edge that samples the frame's parity bit. A read samples the register after the frame's address has arrived and before its parity bit, at least 15 ring cycles after the end of the previous frame, so a read that follows a write to the same register returns the new value. Reads have no side effects.

The ring interface sees the chip in reset from the moment that a crossing edge samples ``rst_n`` low, however short the pulse, up to and including the third rising ring edge after the first crossing edge that samples ``rst_n`` high again. When that crossing edge comes less than one core period before a ring edge, the fourth is included too. While the ring interface sees the chip in reset, the handshake with the core is dropped on both sides and no command is handed to the core. With *A* the ring edge after the one that samples the last address bit, and *P* the ring edge that samples the parity bit:

* A read is handed to the core at *A* if the previous command has been handed over and the ring interface sees the chip out of reset at *A*.
* A read is executed only if its value has come back from the core at a ring edge before *P* and the ring interface has not seen the chip in reset at any moment from *A* to *P*. A read for which ``rst_n`` is sampled low at even one crossing edge between *A* and *P* is therefore passed on without ``ack``, also when ``rst_n`` is high again before its parity bit.
* A write is executed only if the ring interface sees the chip out of reset at *P* and the previous write has been handed over.

When the first crossing edge that samples ``rst_n`` low comes less than one core period before *P*, either outcome can occur, but ``ack`` and ``data`` of the frame always agree: a frame leaves either with ``ack`` and the register's value or without ``ack`` and with its own data. A write that is executed when ``rst_n`` is first sampled low before the ring edge after *P* is lost to the reset, as the Resets section allows.

Register map
^^^^^^^^^^^^

Registers are 16 bits wide. Unlisted addresses read 0 and ignore writes, and their frames are still acknowledged. Bits that a register does not list (for example ``TABLE_ADDR`` [15:9] and ``CONTROL`` [15:5]) read 0 and ignore writes. Configuration registers are reset by ``rst_n`` alone.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x5AF1
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000
     - [0] ``CORE_RESET``, [1] ``XING_RESET``, [2] ``BIST_START`` (reads 0), [3] ``COUNTER_CLEAR`` (reads 0), [4] ``ECC_INJECT``
   * - 0x02
     - ``STATUS``
     - R
     - 0x0000
     - [0] ``READY``, [1] ``BIST_BUSY``, [2] ``BIST_DONE``, [3] ``BIST_FAIL`` (any macro)
   * - 0x03
     - ``BIST_FAIL``
     - R
     - 0x0000
     - [10:0] one bit a macro: banks 0 to 7, then ``u_stub_ram``, ``u_factor_a``, ``u_factor_b``
   * - 0x04
     - ``BIST_PASS``
     - R
     - 0x0000
     - [10:0] as ``BIST_FAIL``, set for each macro that finished without a miscompare
   * - 0x05
     - ``FE_MASK``
     - RW
     - 0x0000
     - [5:0] one bit a port, set to mask it, in the order of ``FE_PARITY_PORTS``
   * - 0x06
     - ``REVISION``
     - R
     - 0x4800 (constant)
     - [8:0] ``METAL``, one bit a layer, drawn in the layout; [15:9] ``BASE``, set in the RTL (Revision)
   * - 0x10
     - ``ROWA_WINDOW``
     - RW
     - 0x0000
     - [7:0] ``START`` (signed), [15:8] ``WIDTH``
   * - 0x11
     - ``ROWA_GEOMETRY``
     - RW
     - 0x0000
     - [7:0] ``OFFSET`` (signed), [13:8] ``SHIFT``, [15:14] ``ZSCALE``
   * - 0x12
     - ``ROWB_WINDOW``
     - RW
     - 0x0000
     - as ``ROWA_WINDOW``
   * - 0x13
     - ``ROWB_GEOMETRY``
     - RW
     - 0x0000
     - as ``ROWA_GEOMETRY``
   * - 0x14
     - ``PT_LIMIT``
     - RW
     - 0x0000
     - [15:0] limit on *m*
   * - 0x18
     - ``TABLE_ADDR``
     - RW
     - 0x0000
     - [7:0] ``INDEX``, [8] ``ROW`` (0 for A)
   * - 0x19
     - ``TABLE_DATA``
     - RW
     - table
     - the factor at ``ROW`` and ``INDEX``; a write also advances ``INDEX`` by one (modulo 256)
   * - 0x1A
     - ``ECC_MASK_LOW``
     - RW
     - 0x0000
     - codeword bits 15:0 inverted by ``ECC_INJECT``
   * - 0x1B
     - ``ECC_MASK_HIGH``
     - RW
     - 0x0000
     - codeword bits 31:16 inverted by ``ECC_INJECT``
   * - 0x20
     - ``FE_CLUSTERS``
     - R
     - 0x0000
     - accepted non-empty front-end words, all ports
   * - 0x21
     - ``FE_PARITY_ERRORS``
     - R
     - 0x0000
     - front-end words with a parity error, all ports
   * - 0x22
     - ``FE_PARITY_PORTS``
     - R
     - 0x0000
     - [5:0] sticky, one bit a port: ``top0``, ``top1``, ``rowa0``, ``rowa1``, ``rowb0``, ``rowb1``
   * - 0x23
     - ``BANK_CORRECTED``
     - R
     - 0x0000
     - single errors corrected
   * - 0x24
     - ``BANK_UNCORRECTABLE``
     - R
     - 0x0000
     - double errors
   * - 0x25
     - ``SEEDS_SEARCHED``
     - R
     - 0x0000
     - searches started
   * - 0x26
     - ``SEEDS_DROPPED``
     - R
     - 0x0000
     - seeds dropped full or too old
   * - 0x27
     - ``STUBS_WRITTEN``
     - R
     - 0x0000
     - stubs written to the FIFO
   * - 0x28
     - ``STUBS_SENT``
     - R
     - 0x0000
     - stubs sent
   * - 0x29
     - ``STUBS_DISCARDED``
     - R
     - 0x0000
     - stubs discarded for age
   * - 0x2A
     - ``STUBS_DROPPED``
     - R
     - 0x0000
     - stubs dropped on a full FIFO
   * - 0x2B
     - ``RING_PARITY_ERRORS``
     - R
     - 0x0000
     - frames received with bad parity

Counters are 16 bits wide and stop at 0xFFFF. They are reset by ``rst_n`` and cleared by ``COUNTER_CLEAR``, and keep their values through the reset of one domain. ``FE_PARITY_PORTS`` is cleared with them. Writes to read-only registers are acknowledged and ignored. ``RING_PARITY_ERRORS`` lives in the ring domain. It is reset by ``ring_rst_n`` alone, not by ``rst_n``, and cleared by ``COUNTER_CLEAR``.

Revision
^^^^^^^^

``REVISION`` tells which layout a die carries. ``BASE`` names the all-layer release, with the major number in bits 15:13 and the minor number in bits 12:9, and is set in the RTL. ``METAL`` has one bit for each layer that carries signals, and each bit is decided by one shape of its own layer. Release 2.4 reads ``BASE`` = 0x24 and ``METAL`` = 0, so the register reads 0x4800. Release 2.3 reads 0x4600. Releases 1.0 to 2.2 have no such register, and address 0x06 reads 0x0000 on them.

.. list-table::
   :header-rows: 1

   * - Bit of ``METAL``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Layer
     - Metal1
     - Via1
     - Metal2
     - Via2
     - Metal3
     - Via3
     - Metal4
     - Via4
     - Metal5

The metal revision is the number of set bits in ``METAL``. Every all-layer release sets ``BASE`` to its own number and draws all nine bits clear. Every metal-only change sets exactly one clear bit: that of the lowest layer among those that the change touches anyway whose bit is still clear, so that no other layer is changed for it. When every layer that the change touches has its bit set already, the change also moves the one shape of the lowest clear bit, which adds that layer's mask to the change. Each change therefore raises the metal revision by one and reads a value that no earlier layout of the same base has read. Nine metal-only changes fit on one base. The grid's own layers above Metal5 (TopVia1, TopMetal1, TopVia2 and TopMetal2) carry no signals and have no bit, so a change of those alone also moves the shape of the lowest clear bit.

.. list-table::
   :header-rows: 1

   * - Layout
     - Layers changed
     - Bit set
     - ``REVISION``
   * - release 2.4
     - all
     - none
     - 0x4800
   * - a first metal-only change
     - Metal2
     - 2 (Metal2)
     - 0x4804
   * - a second one
     - Metal2 and Metal3
     - 4 (Metal3)
     - 0x4814
   * - a third one
     - Metal2
     - 0 (Metal1, added)
     - 0x4815

``ID`` stays 0x5AF1 on every release, because it names the kind of chip on the ring and software that finds the chips of a chain by it must keep working. ``REVISION`` is constant. It is not reset and reads the same in every mode, through the core, crossing and ring resets and during the memory self-test. Like every read, it is executed only out of ``rst_n``, and a value counts only from a frame that returns with ``ack`` set. A frame without ``ack`` carries the data that it was sent with, and software reads again.

Software reads ``ID`` and ``REVISION`` of every chip of the chain after power-up and looks the value up in its list of released layouts, which gives the release, the metal-only changes in it and the grades that the layout was signed off for. A part that reads 0x0000 with ``ack`` set carries release 2.2 or an earlier one. Its layout cannot be told apart, so software must not run it at the 130 MHz grade unless its test record says so. The same die serves both grades and the chip holds no fuse, so ``REVISION`` tells the layout and not the grade. The grade is told by the part's marking and its final test record (:doc:`integration`, Speed grades), and a part marked for 115 MHz is run at 115 MHz whatever its layout.

Configuration writes during traffic
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Once a write reaches the core, ``START`` and ``WIDTH`` apply to every seed that enters the queue, the factor to every search that starts, and ``OFFSET``, ``SHIFT``, ``ZSCALE`` and ``PT_LIMIT`` to every issue cycle. A search of several issue cycles takes these four in each of its cycles, so a write that lands during it can apply to its later groups alone. ``FE_MASK`` applies to every slot whose capture edge follows (Port mask). A seed entry, search start or issue cycle in the 8 ring cycles after the frame's parity bit may use the old or the new value, and the order is free. Software that needs a clean change writes while no seed is in flight. The factor table's port is shared with the search (rule 5), and the ring access always wins.

``ECC_INJECT`` arms a one-shot error. The next top cluster written to a bank (top port 0 first when two are written in one cycle) has its codeword XORed with ``{ECC_MASK_HIGH, ECC_MASK_LOW}``, and ``ECC_INJECT`` then clears itself and reads 0. A ``CONTROL`` write with bit 4 clear disarms it. It serves tests of the bank code. The factor tables keep their contents through every reset and power up random, so they must be loaded before the first search that uses them.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Effect
   * - chip
     - ``rst_n`` low
     - resets the crossing and core domains, the slot and crossing counters, the configuration and the counters except ``RING_PARITY_ERRORS``. Slot 0 starts at the first edge with ``rst_n`` high. ``stub_data`` holds 0x008 from the first edge that samples ``rst_n`` low, so a stub being sent then is cut. Ring frames addressed to the chip are not executed while ``rst_n`` is low, and a read for which ``rst_n`` is sampled low between its hand-over to the core and its parity bit is passed on without ``ack`` (Register ring). A write whose frame ended less than 8 ring cycles before ``rst_n`` falls may or may not take effect after the release.
   * - core domain alone
     - ``CONTROL.CORE_RESET``
     - from the next slot boundary the seed queue, search, best-two selection, FIFO and bank writer are held in reset, words are not accepted and the idle word is sent. After the bit is cleared the reset is released at the next slot boundary, the banks are cleared and words are accepted 88 slots later. Configuration, tables and counters are kept.
   * - crossing domain alone
     - ``CONTROL.XING_RESET``
     - from the next slot boundary the front-end receivers and the stub transmitter are held in reset, words are not accepted and the idle word is sent. The slot and crossing counters keep running. Stubs stay in the FIFO and age there (rule 8). Release is at the next slot boundary after the bit is cleared, and words are accepted from the slot that starts at the release.
   * - ring domain
     - ``ring_rst_n`` low
     - clears the ring shift register and the frame in flight; ``ring_out`` is low. A write whose frame ended less than 8 ring cycles before may or may not take effect. Configuration, traffic and the core counters are unaffected. ``ring_rst_n`` is meant to reset every chip of a chain together, and ``ring_in`` must stay idle from 32 ring cycles before its release until the fourth rising ring edge after it. A start bit in the first three ring cycles after the release may be lost, and a frame cut by the release would be read from a wrong bit.

A reset that one domain applies to another is asserted and released at a slot boundary, the crossing edge 2\ *k*, so no word or stub is ever cut. ``CORE_RESET``, ``XING_RESET`` and ``BIST_START`` take effect at the next slot boundary after they reach the core.

Memory self-test
----------------

Writing ``BIST_START`` while no test runs holds the core domain in reset from the next slot boundary and then runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0) through port A and then through port B of every two-port macro, and through the port of each single-port table, all eleven macros in parallel at the core clock. ``BIST_BUSY`` is 1 while it runs. At the end ``BIST_DONE`` is set, ``BIST_PASS`` and ``BIST_FAIL`` hold one bit for each macro and the core's reset is released at the next slot boundary at which ``CORE_RESET`` is clear, after which the banks are cleared as after any core reset. No read or write reaches a macro in the cycle before and after its BIST enable changes. ``BIST_BUSY`` rises one core cycle after the write reaches the core, and ``BIST_DONE`` is set exactly 10,249 core cycles after the slot boundary at which the core is held: 10,240 for the ten operations of March C- on each of 512 addresses through two ports in turn, and nine to enter and leave the test. The test leaves every macro holding zeros. With zero factors every candidate has *m* = 0 and passes any ``PT_LIMIT``, so software must set both ``WIDTH`` fields to 0 before ``BIST_START`` and load the tables again before it opens the windows. The chip does not stop traffic by itself after the test. ``BIST_DONE`` stays set until the next ``BIST_START`` or ``rst_n``. ``BIST_FAIL`` bits are set as miscompares are found and cleared at the next start, and ``BIST_PASS`` is ``BIST_DONE`` with no fail bit. While the test runs, a ``TABLE_DATA`` write is acknowledged and advances ``INDEX`` but writes nothing, and a read returns 0. A ``BIST_START`` written while a test runs is ignored. ``BIST_START`` during traffic is allowed. The traffic of the slots from its start to acceptance is lost, as for a core reset.

Test mode
---------

With ``test_mode`` high every domain runs on ``clk_core`` and the reset synchronizers are bypassed. Ten scan chains are loaded from front-end input pins and unloaded on ``stub_data[9:0]``, and shift while ``scan_en`` is high. The pins and chain lengths are given in the integration notes. ``scan_en`` and ``test_mode`` are held low in functional operation.
