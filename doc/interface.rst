.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and data formats of Millau-DNM
.. ----------------------------------------------------------------------------

==================================
Millau-DNM interface specification
==================================

Millau-DNM (top module ``millau_dnm``) matches domain names from the header
parser against a trie of up to 4,096 exact and wildcard rules, and sends the
action of the longest matching rule to the flow action engine. Names enter on
the name port and results leave on the result port, both on clocks forwarded
from the core clock. Software loads the rule tables through a 32-bit register
port on its own clock. The edge table is held in four copies of the bank
partition ``dnm_bank``, whose ports are specified in section 9.

The reference model (``model/dnm_model.py``) implements the formats, hashes
and walk of sections 2 to 5 bit for bit. The known answers in
``tests/cases/known_answers.txt`` are generated from it. The flow-control
rules of sections 2.4, 2.5, 5.3 and 5.5 are checked by the testbench alone.


----------------------------------------------------------------------------
1 Top-level ports
----------------------------------------------------------------------------

The ports of ``millau_dnm`` are listed in the following table. Every control
input and output is active high unless its name ends in ``_n``.

==============  ====  =====  ===========  ============================================
Port            Dir   Width  Clock        Function
==============  ====  =====  ===========  ============================================
``ref_clk``     in    1      (own)        100 MHz PLL reference
``rst_n``       in    1      async        core-domain reset
``reg_rst_n``   in    1      async        register-domain reset
``name_clk``    out   1      (own)        core clock forwarded to the header parser
``name_valid``  in    1      name_clk     a beat is offered
``name_ready``  out   1      name_clk     the beat is taken
``name_first``  in    1      name_clk     first beat of a name
``name_last``   in    1      name_clk     last beat of a name
``name_bytes``  in    4      name_clk     valid bytes of the last beat, minus 1
``name_data``   in    128    name_clk     16 name bytes
``name_tag``    in    32     name_clk     flow tag, read on the first beat
``reg_clk``     in    1      (own)        200 MHz register clock, asynchronous
``reg_req``     in    1      reg_clk      access request
``reg_we``      in    1      reg_clk      1 write, 0 read
``reg_addr``    in    16     reg_clk      byte address
``reg_wdata``   in    32     reg_clk      write data
``reg_ack``     out   1      reg_clk      access complete, one cycle
``reg_err``     out   1      reg_clk      access refused, valid with ``reg_ack``
``reg_rdata``   out   32     reg_clk      read data, valid with ``reg_ack``
``res_clk``     out   1      (own)        core clock forwarded to the flow action engine
``res_valid``   out   1      res_clk      a result is offered
``res_ready``   in    1      res_clk      the result is taken
``res_data``    out   80     res_clk      result word (section 5.2)
``test_mode``   in    1      static       0 in mission mode, 1 for scan
``scan_en``     in    1      static       scan shift enable
``scan_in``     in    12     scan_clk     scan chain inputs
``scan_out``    out   12     scan_clk     scan chain outputs
==============  ====  =====  ===========  ============================================

The supplies are ``VDD`` and ``VSS`` at 0.7 V, and ``VDDPLL`` at 0.7 V for the
PLL alone, each from its own bumps.

The twelve scan chains are mapped to the ports as in the following table,
where p is the partition instance 0 to 3.

=====================  ===========================================
Port bits              Chain
=====================  ===========================================
``scan_*[2p+1:2p]``    chains 1 and 0 of ``u_bankp``
``scan_*[10:8]``       top-level core-domain chains
``scan_*[11]``         top-level register-domain chain
=====================  ===========================================


----------------------------------------------------------------------------
2 Name port
----------------------------------------------------------------------------

2.1 Beats
=========

A beat is transferred at a rising edge of ``name_clk`` where ``name_valid``
and ``name_ready`` are both 1. The header parser holds a beat unchanged until
it is taken. The fields of a beat are given in the following table.

================  ==================================================================
Field             Meaning
================  ==================================================================
``name_first``    1 on the first beat of a name
``name_last``     1 on the last beat of a name (a one-beat name has both)
``name_bytes``    number of valid bytes minus 1 (0 to 15), read on the last beat only
``name_data``     byte i of the beat is ``name_data[8i+7:8i]``
``name_tag``      flow tag, read on the first beat only
================  ==================================================================

Every beat except the last carries 16 bytes. The first byte of the name is
byte 0 of its first beat. A name has at most 8 beats (128 bytes).

2.2 Labels
==========

The name is ASCII text of labels separated by dots (``8'h2E``). One trailing
dot is allowed and ignored. Every other byte value belongs to a label.

Labels are numbered from the right. Label 0 is the top-level domain (the last
label in the text), label 1 is the next one to its left, and so on. At most
eight labels are kept, the eight nearest the top-level domain. The label count
is the number kept (1 to 8), and the truncation flag is set when the name had
more than eight labels.

2.3 Name errors
===============

A name ends with a name error in each of the following cases:

* the name is empty or is a single dot,
* a label is empty (a leading dot, or two dots in a row),
* a label is longer than 63 bytes,
* the name is longer than 128 bytes (more than 8 beats),
* a beat with ``name_first`` arrives while a name is open.

In the last case the open name ends with a name error and the tag of its own
first beat, and the new beat starts a new name. A name with an error performs
no lookup and produces exactly one result, with the name error bit set and
every other field 0 except the flow tag. It still takes a name slot, and its
walk is launched with the label hash, label count and truncation flag at 0.
A beat without ``name_first`` while no name is open is taken and discarded,
and produces no result.

2.4 Ready
=========

The front end takes one of the 64 name slots at a name's first beat.
``name_ready`` is 0 while the core is in reset (section 7.2), while a clear
sweep runs (section 6.5), while no slot is free and while the name queue is
full (section 2.5), whichever beat is offered. Otherwise it is 1, at the
latest one cycle after the last of these conditions has ended.

A slot is freed when the completion has read its context for the result.
Between the end of its walk and that read the slot is neither busy nor free.
The front end offers one free slot at a time. The first beat of a name takes
the offered slot, and at the same clock edge the lowest-numbered free slot
becomes the next offer. While ``res_ready`` is low, the completion reads the
contexts of at most three results (the one offered at the result port and two
behind it), and then frees no slot until results are taken again. The names
taken after that point get slots in rising order, except the first, which
takes the slot offered before.

2.5 Name queue
==============

From its first beat until its first step is launched into the scheduler's
two-entry launch buffer, a name holds one of the five places of the front
end's name queue. The place is taken at the clock edge that takes the first
beat and given back at the edge of the launch. ``name_ready`` is 0 in every
cycle that begins with all five places held, for a first beat and a later
beat alike, so the fifth name's later beats also wait. Once the launch
buffer is full and launches stop, the port therefore takes exactly five more
first beats, whether they come in consecutive cycles or with later beats
between them.

Launches stop in this way when a name with a name error reaches the head of
the launch buffer while lookups are stopped by back-pressure (section 5.3).
Such a name makes no lookup, so it cannot be moved to the issue lane as other
first steps are (section 5.5), and it waits until results are taken again.
After its first beat, exactly six more first beats are taken: one name fills
the launch buffer and five fill the name queue.


----------------------------------------------------------------------------
3 Hash functions
----------------------------------------------------------------------------

3.1 Case fold and label hash
============================

Each byte is folded to lower case, ``fold(c) = c + 32`` for ``c`` in
``8'h41`` to ``8'h5A``, and ``c`` otherwise. A label of folded bytes
``c_0 .. c_(n-1)`` (``c_0`` first in the text, n from 1 to 63) hashes to 20
bits as follows::

    E(c)       = { c[3:0], c[7:0] ^ 8'h3C, c[7:0] }                  20 bits
    h          = XOR over i of rotl20( E(c_i), (7*i) mod 20 )
    label_hash = h ^ { n[5:0], 8'h00, n[5:0] }
    rotl20(x, r) = ((x << r) | (x >> (20 - r))) & 20'hFFFFF

3.2 Step hash
=============

A trie step hashes the 14-bit parent node and the 20-bit label hash, under the
16-bit seed of ``HASH_SEED``, with a three-round Feistel network. The root
node is 0. ``rotl17`` is the 17-bit rotation, defined as ``rotl20``::

    x  = { parent[13:0], label_hash[19:0] }                          34 bits
    L0 = x[33:17]            R0 = x[16:0]
    F(v, k) = ( rotl17(v, 1) & rotl17(v, 8) ) ^ rotl17(v, 2) ^ k
    k1 = {1'b0, seed} ^ 17'h0B5A3
    k2 = {1'b0, seed} ^ 17'h1C6E9
    k3 = {1'b0, seed} ^ 17'h0793D
    round r = 1, 2, 3:   L_r = R_(r-1)     R_r = L_(r-1) ^ F(R_(r-1), k_r)
    H  = { L3, R3 }                                                  34 bits

H is a bijection of x for a fixed seed.

3.3 Bank, buckets, tag and keys
===============================

The fields of H depend on the partition parameter ``BUCKET_ENTRIES`` through
the bucket width B, as given in the following table.

======================  ================================  ==================================
Field                   BUCKET_ENTRIES = 8                BUCKET_ENTRIES = 4
======================  ================================  ==================================
bucket width B          8                                 9
bank                    ``H[1:0]``                        ``H[1:0]``
bucket0                 ``H[9:2]``                        ``H[10:2]``
tag                     ``H[33:10]`` (24 bits)            ``H[33:11]`` (23 bits)
G(tag)                  ``tag[7:0] ^ tag[15:8]            ``tag[8:0] ^ tag[17:9]
                        ^ tag[23:16]``                    ^ {4'b0, tag[22:18]}``
bucket1                 ``bucket0 ^ G(tag)``              ``bucket0 ^ G(tag)``
stored tag (28 bits)    tag, zero-extended                tag, zero-extended
key for channel c       ``{4'b0, tag[23:0], bucket_c}``   ``{4'b0, tag[22:0], bucket_c}``
======================  ================================  ==================================

Either bucket together with the tag gives back the other bucket, so a tag
match identifies the pair and gives no false hit.


----------------------------------------------------------------------------
4 Table formats
----------------------------------------------------------------------------

4.1 Rules and trie
==================

Every domain in the rule set is a path of trie nodes from the root, one node
per label, top-level domain first. Software gives every node except the root
a 14-bit id (1 to 16,383). The edge from a parent to a child is keyed by the
parent id and the child's label hash, and is stored in bank ``H.bank`` in
exactly one of its two candidate buckets: bucket0 in channel 0 or bucket1 in
channel 1. The loader in the model places each edge in the less full of the
two, channel 0 on a tie. A table that does not fit is rebuilt with another
seed.

A rule is stored on the edge that ends at its node and carries a 12-bit rule
index, which also selects its action. An exact rule matches the name that
ends at its node. A wildcard rule (written ``*.example.com``) is stored on the
same edge with the wildcard flag and matches that name and every longer name
below it. An edge holds at most one rule, so ``example.com`` and
``*.example.com`` cannot both be present.

4.2 Edge word
=============

An edge is a 64-bit word of 57 data bits and a SEC-DED code. The data fields
are given in the following table.

============  =====  ===============================================
Bits          Width  Field
============  =====  ===============================================
``[0]``       1      valid
``[28:1]``    28     stored tag
``[42:29]``   14     child node
``[54:43]``   12     rule index
``[55]``      1      rule valid
``[56]``      1      wildcard
``[62:57]``   6      Hamming check bits c0 to c5
``[63]``      1      overall parity
============  =====  ===============================================

4.3 SEC-DED (64,57)
===================

The Hamming positions run from 1 to 63. Data bit j (0 to 56) sits at the j-th
position in ascending order among 3 to 63 that is not a power of two (bit 0 at
position 3, bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9 and so on). Check
bit ``c_k`` is the XOR of the data bits whose position has bit k set.
``word[63]`` is the XOR of ``word[62:0]``, so the 64 bits have even parity. An
all-zero word is a codeword with valid 0.

The decoder recomputes the check bits from the stored data. The syndrome s is
the stored check bits XOR the recomputed ones, and p is the XOR of all 64
stored bits. The outcome is given in the following table.

=================  ======  ==================================================
Syndrome s         p       Outcome
=================  ======  ==================================================
0                  0       no error
0                  1       corrected (the parity bit)
power of two       1       corrected (check bit ``c_k``, s = 2^k)
other              1       corrected (the data bit at position s)
not 0              0       uncorrectable
=================  ======  ==================================================

4.4 Bucket rows
===============

Each partition holds eight 256x128 SRAMs. Channel c uses SRAMs 4c to 4c+3. A
row of one SRAM holds two edge words, half 0 in bits ``[63:0]`` and half 1 in
bits ``[127:64]``. The place of entry e of bucket b in channel c is given in
the following table.

==================  =================  =============  ============  ========
BUCKET_ENTRIES      Entries e          SRAM           Row           Half
==================  =================  =============  ============  ========
8                   0 to 7             4c + e/2       b             e % 2
4                   0 to 3             4c + 2b[0]     b[8:1]        e % 2
                                       + e/2
==================  =================  =============  ============  ========

The edge memory holds 16,384 edge words at either value (4 banks, 2 channels,
256 rows of 8 words).

4.5 Action word and SEC-DED (39,32)
===================================

An action is a 39-bit word: ``word[31:0]`` is the action, ``word[37:32]`` the
Hamming check bits c0 to c5 over positions 1 to 38 (data bit j at the j-th
position among 3 to 38 that is not a power of two), and ``word[38]`` the
overall parity of ``word[37:0]``. Decoding follows section 4.3, and a syndrome
that names no position (39 to 63) with p = 1 is uncorrectable. Action index i
(the 12-bit rule index) is held in action SRAM ``i[11]`` at address
``i[10:0]``.


----------------------------------------------------------------------------
5 Walk and result
----------------------------------------------------------------------------

5.1 Walk
========

One step of a walk looks up the pair (node, label hash) in the partition of
its bank. Channel 0 reads bucket0 and channel 1 reads bucket1, and each
channel decodes every entry of its bucket. An entry hits when it is not
uncorrectable, its valid bit is 1 and its stored tag equals the key's tag.
Within a channel the lowest entry index wins, and channel 0 wins over channel
1 (both only happen when a table breaks the one-place rule of section 4.1).
The walk follows this sequence::

    node = 0;  best = none;  err = 0
    for d = 0 .. count-1:
        step with (node, label_hash[d])
        if no entry hits in either channel:
            if either channel saw an uncorrectable entry: err = 1
            stop
        e = the hit entry
        if e.rule_valid and (e.wildcard or (d == count-1 and not trunc)):
            best = (e.rule, e.wildcard)
        node = e.child
    if best exists:
        read action[best.rule] and decode it

An uncorrectable entry that is not needed does not stop a walk that hits. A
truncated name therefore matches wildcard rules only.

5.2 Result word
===============

Every name produces exactly one 80-bit result. The fields of ``res_data`` are
given in the following table.

=============  =====  ===================================================================
Bits           Width  Field
=============  =====  ===================================================================
``[31:0]``     32     flow tag of the name
``[63:32]``    32     action of the best rule, after correction, 0 if none or uncorrectable
``[75:64]``    12     rule index of the best rule, 0 if none
``[76]``       1      matched (a best rule exists)
``[77]``       1      the best rule is a wildcard rule
``[78]``       1      uncorrectable error in the walk or in the action
``[79]``       1      name error (every other field 0 except the flow tag)
=============  =====  ===================================================================

Bit 78 can be set together with bit 76. This happens when a walk that already
has a best rule stops at an uncorrectable miss, and when the best rule's action
is uncorrectable, in which case the action field is 0.

5.3 Result port
===============

A result is transferred at a rising edge of ``res_clk`` where ``res_valid``
and ``res_ready`` are both 1. ``res_data`` holds while ``res_valid`` is 1 and
the result is not taken. Results leave in completion order, not in arrival
order, and the testbench pairs them with names by flow tag, which the block
does not require to be unique. With
``res_ready`` high and no clear sweep running, every name's result must leave
within 2,000 cycles after its last beat was taken.

While ``res_ready`` is low, results wait in the completion queue. When the
queue is nearly full, new walk steps stop, and once no slot is free
``name_ready`` goes low. Table operations go on under this back-pressure.

Two walks can end in the same cycle, one on a first step and one on a later
step in another partition. Both results are produced, and they leave in
either order.

5.4 Rate
========

Names of up to four labels and 32 bytes are matched at one name every 4
cycles with ``res_ready`` held high. The rate is measured in steady state as
the number of ``core_clk`` cycles between result k and result k+1000, with k
at least 100. The testbench prints it as ``FIGURE cycles_per_1000_names N``,
and N must not exceed 4,000.

5.5 Issue order
===============

A name's first step is launched by the front end. Every later step is issued
by the scheduler's issue lane, one step per cycle, and so is a first step
that has waited while the launch buffer was full, which is moved to the lane
as a ready step. A slot's next step is ready once the response of its
previous step has arrived, and is granted at the earliest 9 cycles after the
previous grant. The lane grants the ready slots in round-robin order of slot
number: after a grant to slot s, the next grant goes to the lowest-numbered
ready slot above s, or, if there is none, to the lowest-numbered ready slot.
Row operations take the lane before steps, and no step is granted while
lookups are stopped (section 5.3). A first step whose partition receives a row
operation in the same cycle waits, and follows the operation in a later cycle.
Neither is lost, and the name sees the row as it stood before or after the
operation, as any name in flight does (section 8). A step at depth 4 or more
can also lose up to two cycles to the completion's context reads.

A ready step therefore waits for at most one grant to each other ready slot,
63 grants at most, besides those cycles. When lookups resume after
back-pressure, walks of the same label count whose steps are all waiting in
the lane complete, and leave the result port, in round-robin order of their
slots, starting above the slot granted last. Names whose first steps still
wait in the launch buffer when lookups resume, at most the last two taken,
launch outside that order.


----------------------------------------------------------------------------
6 Register port
----------------------------------------------------------------------------

6.1 Protocol
============

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds them until it samples ``reg_ack`` = 1. ``reg_ack`` is 1 for exactly
one ``reg_clk`` cycle, and ``reg_err`` and, on a read, ``reg_rdata`` are valid
in that cycle. ``reg_rdata`` is not defined on writes and on errors. If
``reg_req`` is 1 in the cycle after the acknowledge, a new access starts.

An access ends with ``reg_err`` = 1 when its address is unaligned
(``reg_addr[1:0]`` not 0) or unmapped. The register domain answers such an
access itself, except in the core page (0x100 to 0x1FF), where the core
answers it like any other core-side access. A core-side access also ends with
``reg_err`` = 1 while the core is in reset (section 7.3). A write to a
read-only register is acknowledged without error and ignored, and a read of a
command register returns 0. Fields not listed read 0 and are ignored on
writes.

Every access is acknowledged within 200 ``reg_clk`` cycles, also while the
core is in reset and in the first cycle after either reset ends. The bound
holds at the rated clocks (``core_clk`` at 1.0 GHz and ``reg_clk`` at
200 MHz). A core-side access takes longer in proportion when the core runs
slower, in bypass or at a lower divider. The testbench treats a longer wait
as a hang.

6.2 Register-domain registers
=============================

The registers in the following table are answered in the register domain,
also while the core is in reset or its clock is stopped.

=========  ===============  ======  ============  ==========================================  ==========================================
Address    Name             Access  Reset         Fields                                      Side effects
=========  ===============  ======  ============  ==========================================  ==========================================
0x000      ``ID``           RO      0x444E4D04    [31:8] device code 0x444E4D, [7:0]          none
                                                  revision (see below)
0x004      ``PLL_CTRL``     RW      0x00000A00    [0] reset, [1] bypass, [13:8] div           write: PLL reset sequence and divider
                                                  (section 7.6)                               (section 7.6)
0x008      ``PLL_STATUS``   RO      0x00000002    [0] PLL lock, [1] core in reset, both       none
                                                  synchronized
=========  ===============  ======  ============  ==========================================  ==========================================

``ID`` carries the device code 0x444E4D (the characters "DNM") in bits
[31:8] and the revision in bits [7:0]. The revision is 0x01 in release 1.0,
0x02 from release 1.1 to release 3.0, 0x03 in releases 3.1 and 4.0, and 0x04
from release 4.1. A release that changes the design's function raises it.

``PLL_CTRL`` is reset by a power-on reset only (section 7.3). Its div field
is 10 for 1.0 GHz and 11 for the 1.1 GHz of a release 2.0 layout (section
7.7). Software writes div 1 to 11 (``core_clk`` is ``ref_clk`` times div).
Div 0 and larger values are not used. A read returns the divider that drives
the PLL, so a div field that a write did not take reads back as before, and
bit 0 reads the reset value last written. ``PLL_STATUS`` has no register of
its own to reset. It follows the lock and the core reset two ``reg_clk``
edges late, so after a power-on reset it reads 0x00000002 until the PLL
locks. No read has a side effect.

6.3 Core-domain registers
=========================

The registers in the following table are held in the core domain and reached
through the clock-domain crossing. A core reset returns them to the reset
values given.

=============  ====================  ============  =======  ==========================================  =========================================
Address        Name                  Access        Reset    Fields                                      Side effects
=============  ====================  ============  =======  ==========================================  =========================================
0x100          ``HASH_SEED``         RW            0        [15:0] seed of the step hash                write: steps launched after it use the
                                                                                                        new seed (section 6.5)
0x104          ``STATUS``            RO            0        [0] clear sweep busy, [1] fence pending,    none
                                                            [2] row operation busy
0x108          ``CLEAR``             WO            none     [0] clear the edge memory                   write with [0] = 1: clear sweep,
                                                                                                        acknowledged at its end (section 6.5)
0x110          ``EDGE0_LO``          RW            0        edge 0 data[31:0], raw: word[31:0]          none
0x114          ``EDGE0_HI``          RW            0        [24:0] edge 0 data[56:32],                  none
                                                            raw: [31:0] = word[63:32]
0x118          ``EDGE1_LO``          RW            0        edge 1, as ``EDGE0_LO``                     none
0x11C          ``EDGE1_HI``          RW            0        edge 1, as ``EDGE0_HI``                     none
0x120          ``ROW_CMD``           WO            none     [7:0] row, [9:8] SRAM in group,             write: one row operation, acknowledged
                                                            [10] channel, [12:11] bank, [14:13] op,     when it is complete (section 6.4)
                                                            [15] raw
0x130-0x13C    ``ROW_DATA0..3``      RO            0        last row read, raw, ``ROW_DATAk`` =         none (loaded by a row read)
                                                            bits [32k+31:32k]
0x140          ``ACTION_DATA``       RW            0        [31:0] action, raw: word[31:0]              none (loaded by an action read)
0x144          ``ACTION_CODE``       RW            0        [6:0] word[38:32], used by a raw write      none (loaded by an action read)
0x148          ``ACTION_CMD``        WO            none     [11:0] index, [12] 0 write, 1 read,         write: one action write or read,
                                                            [13] raw                                    acknowledged when done (section 6.4)
0x150          ``FENCE``             RW            0        read [0]: pending                           write of any value: records the busy
                                                                                                        slots (section 6.5)
0x160          ``NAMES_IN``          RO, W clears  0        names taken, counted at the first beat      write of any value: clears the count
0x164          ``RESULTS_OUT``       RO, W clears  0        results sent                                write of any value: clears the count
0x168          ``ECC_CORRECTED``     RO, W clears  0        corrected errors in edge steps and          write of any value: clears the count
                                                            action reads
0x16C          ``ECC_UNCORRECTED``   RO, W clears  0        uncorrectable errors in edge steps and      write of any value: clears the count
                                                            action reads
0x170          ``ECC_LAST``          RO            0        last uncorrectable edge error: [5:0] slot,  none
                                                            [8] channel, [10:9] bank, [31] valid
=============  ====================  ============  =======  ==========================================  =========================================

The ``EDGE`` registers hold all 32 bits as written and read them back. The
four counters are 32 bits wide and wrap, and a write of any value clears one.
An event that comes between the request and the acknowledge of a clearing
write may be counted or not.
``ECC_CORRECTED`` and ``ECC_UNCORRECTED`` count one for each edge walk step in
which either channel or both report the error, and one for each action read by
a completion that reports it. Row operations are not counted. ``ECC_LAST``
holds the slot of the walk step and the bank and channel of the bucket, takes
channel 0 when both channels of one step report an uncorrectable entry, and
reads bits [7:6] as 0. When two walk steps report errors in the same cycle
(section 5.3), each counter counts both steps, and ``ECC_LAST`` holds either
of them. The slot is the one the name was given at its first beat, which no
port shows, so the register serves diagnosis rather than repair. A name error
counts in ``NAMES_IN`` and ``RESULTS_OUT`` like any other name.

6.4 Row and action commands
===========================

A ``ROW_CMD`` write performs one row operation on channel c = ``[10]`` of
the partition that holds bank ``[12:11]``, and is acknowledged when the
operation is complete. The operations are given in the following table.

====  ==========  ======================================================================
Op    Operation   Effect
====  ==========  ======================================================================
0     none        ends with ``reg_err`` = 1, nothing is done
1     row write   row [7:0] of SRAM 4c + [9:8] is written with ``{EDGE1, EDGE0}``
2     row read    that row is read, raw, into ``ROW_DATA0..3``
3     row clear   row [7:0] of all four SRAMs of channel c is written with 0
====  ==========  ======================================================================

In a row write, edge 0 goes to half 0 (bits [63:0]) and edge 1 to half 1.
With raw = 0 each edge word is the SEC-DED codeword of
``{EDGE_HI[24:0], EDGE_LO}``. With raw = 1 the word is ``{EDGE_HI, EDGE_LO}``
as written, which lets software plant errors. A row read returns the stored
bits without correction. Software computes the SRAM, row and half of every
entry from section 4.4.

An ``ACTION_CMD`` write is acknowledged when the action SRAM has been written
or read. A write stores the SEC-DED codeword of ``ACTION_DATA`` at the index,
or with raw = 1 the word ``{ACTION_CODE[6:0], ACTION_DATA}``. A read loads the
stored word without correction into ``ACTION_DATA`` and ``ACTION_CODE`` and
counts no error.

6.5 Clear, fence and seed
=========================

A write of ``CLEAR`` with [0] = 1 clears every edge row of the four
partitions in a sweep of 256 row clears, one row of all eight channels per
cycle, and is acknowledged when the sweep ends. ``name_ready`` is 0 and
``STATUS[0]`` is 1 while it runs. A write with [0] = 0 is acknowledged and
has no effect. The action memory is never cleared.

A write of ``FENCE`` (any data) records the name slots that are busy, and
``FENCE[0]`` and ``STATUS[1]`` read 1 until every recorded slot has completed
its walk. Because a slot is taken at a name's first beat, every name whose
first beat was taken before ``reg_req`` of the write rose is recorded, unless
its walk had already completed. A name whose first beat is taken after the
write's acknowledge is not recorded, and one taken between the two may be
recorded or not. A recorded name keeps the fence pending until its last beat
has arrived and its walk has completed, so a fence waits for the header parser
to finish every open name. Software reuses a node id only after a fence that
follows the removal of its edges.

``HASH_SEED`` changes every hash at once, so the whole edge table must be
loaded again under the new seed. A core reset returns the seed to 0.


----------------------------------------------------------------------------
7 Clocks, resets and the PLL
----------------------------------------------------------------------------

7.1 Clocks
==========

The clocks are listed in the following table for the two dividers of the
PLL. The core domain holds every register on ``core_clk`` except those of the
register port.

=============  ==========  ==========  ===============================================
Clock          Divider 10  Divider 11  Source
=============  ==========  ==========  ===============================================
``core_clk``   1.0 ns      0.909 ns    PLL output, ``ref_clk`` times the divider
``name_clk``   1.0 ns      0.909 ns    ``core_clk`` forwarded on a port
``res_clk``    1.0 ns      0.909 ns    ``core_clk`` forwarded on a port
``reg_clk``    5.0 ns      5.0 ns      port ``reg_clk``, asynchronous to ``core_clk``
``ref_clk``    10.0 ns     10.0 ns     port ``ref_clk``, PLL reference only
=============  ==========  ==========  ===============================================

The PLL runs at divider 10 after every power-on. Divider 11 is the speed
grade of release 2.0, set by the sequence of section 7.7, and a release 1.1
layout must not be run at it.

7.2 Reset synchronization
=========================

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both
are asynchronous at the pins and active low. Each domain has a two-flop
synchronizer that synchronizes both the assertion and the release, so a domain
enters reset at the second rising edge of its clock after its reset condition
is asserted, and leaves it at the second rising edge after the condition is
released. A transfer at the edge at which the domain enters reset, or before
it, is complete. A result taken then is valid, and a beat taken then belongs
to a name that the reset drops. From that edge on, ``name_ready`` and
``res_valid`` (core domain) or ``reg_ack`` (register domain) are 0 until the
domain leaves reset, and no port changes between clock edges. In
``test_mode`` the synchronizers are bypassed.

A power-on reset, with both pins low together, clears every synchronizer at
once through its asynchronous clear, because the core clock is stopped then
and the flops would otherwise start in an arbitrary state. The same condition
also gates ``name_ready``, ``res_valid`` and ``reg_ack`` directly, so they are
0 from power-on, within one period of their port's clock after the second pin
falls. A reset of one domain alone is never applied
asynchronously. Each reset pin must be held low for at least two cycles of
its domain's clock, or it may be missed.

The core reset condition is ``rst_n`` = 0, or PLL lock = 0, or a PLL reset
requested through ``PLL_CTRL`` (section 7.6). The register port stays aligned
through a core reset of any length, however short against ``reg_clk``.

7.3 Effect of each reset
========================

A power-on reset is ``rst_n`` and ``reg_rst_n`` asserted together. Either
reset alone resets only its own domain. The effects are given in the
following table.

===============================  =========================  =========================  =========================
Item                             Power-on                   Core reset alone           Register reset alone
===============================  =========================  =========================  =========================
``PLL_CTRL``, PLL pins           reset, PLL held as in      unchanged                  unchanged
                                 section 7.4, step 2
Divider afterwards               10                         as before                  as before
Names and results in flight      none in flight             dropped, no result         continue
Name port after the reset        ready after the clear      discards beats until       unaffected
                                 sweep                      ``name_first``
Edge memory                      cleared by a sweep         kept                       kept
Action memory                    arbitrary                  kept                       kept
Core-domain registers            reset values               reset values               kept
Access in progress               none                       ends with ``reg_err``      abandoned, no ack
Core-side access afterwards      ``reg_err`` until          ``reg_err`` until          served once the access
                                 ``PLL_STATUS[1]`` reads 0  ``PLL_STATUS[1]`` reads 0  it abandoned has ended
===============================  =========================  =========================  =========================

A core reset drops every name in flight and every result not yet taken,
and the row or action operation in flight may or may not be done. The edge
and action memories keep their contents, but ``HASH_SEED`` and the ``EDGE``,
``ACTION_DATA`` and ``ACTION_CODE`` words return to 0. If a clear sweep was
running, it stops and is not resumed.

The block keeps no record of a core reset. ``PLL_STATUS`` follows the reset
and the lock live and can miss a short reset. The chip that drives ``rst_n``
therefore tells software of each pulse. Software then writes ``HASH_SEED``,
and writes the ``EDGE``, ``ACTION_DATA`` and ``ACTION_CODE`` words again
before any row or action command. It also writes ``CLEAR`` again, unless
``STATUS[0]`` read 0 before the reset.

While the register side sees the core in reset (``PLL_STATUS[1]`` = 1), a
core-side access is answered with ``reg_err`` = 1. This includes an access
that was outstanding when the core reset came. An access is outstanding
once the register side has handed it to the core. One that the register
side still holds while a realignment ends is taken after it as a new access,
and may end either way when a core reset too short for ``PLL_STATUS[1]`` to
show comes meanwhile. If the core had already
answered that access, it ends normally instead, and its operation was done
exactly once. An access that the core answered less than one ``reg_clk``
cycle before ``rst_n`` fell may end either way, so an access that ends with
``reg_err`` may have been done. One answered earlier ends normally. Software
repeats such an access, after the writes given above for a core reset. After
every core reset the core and the register side realign the crossing by a
handshake before a core-side access is accepted. A core reset that comes
while the handshake of the last one is still ending is realigned by that
handshake. Once a read of ``PLL_STATUS`` sampled at least two ``core_clk``
cycles and two ``reg_clk`` cycles after ``rst_n`` rises returns bit 1 at 0,
the next core-side access completes normally.

A register-domain reset abandons the access in progress, which gets no
acknowledge. An operation already handed to the core completes there, and
its late acknowledge is discarded. The next core-side access waits until
then, and completes normally. While the register domain is in reset,
``reg_req`` is ignored, and a request that the host still holds when the
domain leaves reset is taken then as a new access. ``PLL_CTRL`` and the PLL
keep their state, so traffic carries on.

The memories start with arbitrary contents at power-on. The edge memory is
cleared by a sweep (section 7.4), and the action memory and the name slots
are written before they are read.

7.4 Power-on sequence
=====================

The power-on sequence runs as follows:

#. ``rst_n`` and ``reg_rst_n`` are held low together, with ``ref_clk`` and
   ``reg_clk`` running, for at least 4 ``reg_clk`` cycles.
#. The PLL reset pin is asserted, ``PLL_CTRL`` takes its reset value one
   ``reg_clk`` edge later, and the pin is held until 16 ``reg_clk`` cycles
   after the power-on reset ends, which is at the second ``reg_clk`` edge
   after the first of the two pins rises. The divider is therefore stable at
   10 before the PLL runs. The register port takes its first access only
   once the power-on reset has ended as well, which can be one edge after
   the register domain leaves reset.
#. The PLL locks 32 ``ref_clk`` cycles after its reset pin is released, and
   the core leaves reset two ``core_clk`` edges later.
#. The clear sweep of section 6.5 starts when the core first leaves reset,
   and ``name_ready`` stays 0 from that release until the sweep ends. The
   core learns of the power-on from a register-domain flag, synchronized
   into the core, which is held from power-on until the register side has
   seen the core enter reset and leave it.
#. On a release 2.0 layout software raises ``core_clk`` to 1.1 GHz by the
   sequence of section 7.7, which is a core reset and so comes before the
   seed is written.
#. Software writes ``HASH_SEED`` if it uses a seed other than 0, and loads
   the actions and edges.

7.5 Modes
=========

In mission mode ``test_mode`` and ``scan_en`` are 0. For scan shift both are
1. The PLL is then held in reset and bypassed, so ``ref_clk`` clocks every
core register at 100 MHz, ``reg_clk`` shifts the register-domain chain, every
clock gate is open, and shifting through ``PLL_CTRL`` moves no PLL setting.

In scan capture ``test_mode`` is 1 and ``scan_en`` is 0. The PLL is held in
reset and bypassed as in shift, and the clock gates work as in mission mode.
Each domain is in reset exactly while its own reset pin is 0, taken from the
pin without synchronization, and the core reset ignores lock and the stop
request. No clear sweep starts. The ports otherwise work as in mission mode,
at the rate of ``ref_clk``, so ``name_ready`` is 0 while ``rst_n`` is 0 and
is 1 again from the first rising edge of ``ref_clk`` after ``rst_n`` rises.
``test_mode`` changes only while no name is in flight and no register access
is outstanding. The core keeps its state when it enters scan capture with
``rst_n`` at 1. Scan capture leaves the values shifted into ``PLL_CTRL`` and
the PLL control, so the part leaves scan capture under a power-on: both reset
pins are 0 from at least one ``reg_clk`` edge before ``test_mode`` falls, and
the power-on sequence of section 7.4 follows.

7.6 PLL control
===============

The PLL pins are driven as given in the following table.

==========  ====================================================================
PLL pin     Driven by
==========  ====================================================================
``rst``     (``PLL_CTRL.reset`` and core in reset) or power-on hold or ``test_mode``
``bypass``  ``PLL_CTRL.bypass`` or ``test_mode``
``div``     ``PLL_CTRL.div``
==========  ====================================================================

In mission mode a write of ``PLL_CTRL`` with reset = 1 first asserts the
core reset request, waits until the core is in reset, then asserts the PLL
reset pin, and then acknowledges, so the core is in reset before its clock
stops. A register reset during this sequence does not stop it. A write with
reset = 0 releases the request and the pin at once and does not wait for
lock, and the core leaves reset once the PLL locks. Software polls
``PLL_STATUS``. In scan capture, where the core reset ignores the stop
request (section 7.5), a write with reset = 1 is acknowledged without
waiting for it.

A write takes the div field only while the PLL is held, and otherwise ignores
it. The PLL is held from the acknowledge of a write with reset = 1 until the
write with reset = 0 that releases it, and that write still takes the field.
If a register reset abandoned the write with reset = 1, the PLL is held once
``PLL_STATUS[1]`` reads 1. Software changes the divider in a write that keeps
reset at 1, and releases reset in a later write with the same divider. The
bypass bit is taken on every write, and software changes it only while reset
is 1. The core reset also follows lock in bypass, so the core runs on
``ref_clk`` in mission mode only if the PLL reports lock.

7.7 Speed grade
===============

A release 2.0 layout is timed with ``core_clk`` at 0.909 ns, divider 11.
``PLL_CTRL`` reads 0x00000A00 after every power-on, so the block starts at
divider 10, and software raises the clock with the accesses given in the
following table, each acknowledged before the next starts. Bit 1 (bypass) is 0
in every write.

====  ======================  ===============================================  ==================
Step  Access                  Effect                                           ``PLL_CTRL`` reads
====  ======================  ===============================================  ==================
1     write 0x00000A01        the core enters reset and the PLL is held, then  0x00000A01
                              the write is acknowledged. The div field is
                              taken only if the PLL was already held.
2     write 0x00000B01        the divider 11 is taken                          0x00000B01
3     write 0x00000B00        the PLL is released, and the core stays in       0x00000B00
                              reset until lock
4     read ``PLL_STATUS``     repeated until it reads 0x00000001               0x00000B00
====  ======================  ===============================================  ==================

Steps 1 to 4 are a core reset, with the effects of section 7.3. The names in
flight and the results not taken are dropped, ``HASH_SEED`` returns to 0, a
running clear sweep stops, and core-side accesses end with ``reg_err`` until
``PLL_STATUS[1]`` reads 0. ``name_clk`` and ``res_clk`` stop while the PLL is
held. The PLL locks 32 ``ref_clk`` cycles after its reset pin is released,
and the core leaves reset two ``core_clk`` edges after lock. No clear sweep
starts, and the edge and action memories keep their contents. After step 4
the name port discards beats until one with ``name_first``, as after any core
reset. The acknowledge bound of section 6.1 holds at divider 11 too.

A reset at divider 11, or during steps 1 to 4, has the effect on the PLL
given in the following table, besides those of section 7.3.

==============  ====================================================  ===================  ==================================
Reset           ``PLL_CTRL`` and the PLL                              ``core_clk``         Software afterwards
                                                                      afterwards
==============  ====================================================  ===================  ==================================
core alone      unchanged, and a step in progress completes           as before the reset  goes on with the sequence, whose
                                                                                           step 4 ends once ``rst_n`` is 1
                                                                                           and the PLL has locked
register alone  unchanged, and the access in progress is abandoned    as before the reset  reads ``PLL_CTRL``, goes on with
                without an acknowledge. A step 1 already taken                             step 4 if it reads 0x00000B00,
                still holds the PLL once the core is in reset.                             and starts again at step 1
                                                                                           otherwise
both together   power-on: the PLL reset pin is asserted at the first  1.0 ns, divider 10,  runs the power-on sequence of
                ``reg_clk`` edge after both pins are low, and         after lock           section 7.4, steps 1 to 4 included
                ``PLL_CTRL`` returns to 0x00000A00 at the next edge,
                so the divider never moves while the PLL runs. The
                pin is held as given in section 7.4, step 2
==============  ====================================================  ===================  ==================================


----------------------------------------------------------------------------
8 Requests that meet
----------------------------------------------------------------------------

The outcome where two requests meet on one address or resource is given in
the following table, with the section that states it and the test (run with
``+test=NAME``) that makes the two meet and checks the outcome against the
reference model. Where the outcome says "either", the order is free and the
testbench accepts both outcomes.

===============================  ===============================================  ===============  ================
Requests                         Outcome                                          Section          Test
===============================  ===============================================  ===============  ================
Walk step and row write,         Served in request order on the channel. A name   8, 9.3           ``rewrite``
same row                         whose first beat is taken after the
                                 ``ROW_CMD`` acknowledge sees the new row, one
                                 whose result left before the write was issued
                                 saw the old, and one in flight either.
Row operation and first step,    The row operation goes first and the first       5.5              ``rowop_first``,
one partition                    step follows. The name sees either row.                           ``rewrite``
Action write and completion      In the same cycle the write wins the SRAM and    8                ``rewrite``
read                             the read waits. A name whose first beat is
                                 taken after the write's acknowledge returns
                                 the new action, one completed before the
                                 write was issued the old, one in flight either.
Two walks ending in one cycle    Both results are produced, in either order.      5.3, 6.3         ``ecc``,
                                 The error counters count both steps, and                          ``rewrite``
                                 ``ECC_LAST`` holds either.
Register access and core reset   ``reg_err`` for a core-side access. The          7.3              ``core_reset``,
                                 register-domain registers are answered. An                        ``handshake_reset``,
                                 access answered over a ``reg_clk`` cycle                          ``sweep_reset``,
                                 before the reset ends normally. The first                         ``core_reset_access``,
                                 access after a read of ``PLL_STATUS[1]`` at 0,                    ``reset_in_realign``
                                 sampled as section 7.3 gives, completes
                                 normally.
Register access and register     The access in progress gets no acknowledge.      7.3              ``reg_reset``,
reset                            A request held until the reset ends is                            ``handshake_reset``
                                 answered as a new access.
Fence write and walks            Pending clears only after every recorded slot    6.5              ``fence``
                                 has completed. A walk in flight over an
                                 unlinked node returns the old or the new
                                 result.
Divider write and PLL reset      The divider is taken only while the PLL is       7.6              ``names``
                                 held in reset.
Clear sweep and names            No name is taken during the sweep. A name in     6.5              ``sweep_names``,
                                 flight when it starts may return a result                         ``ecc`` with no
                                 from a partly cleared table.                                      name in flight
Clear sweep and row or action    A row operation waits for the sweep. An action   8                ``sweep_ops``, at
operation                        operation is done either during the sweep or                      the power-on
                                 after it.                                                         sweep
Seed write and walks             A step launched after the write uses the new     6.5              ``seed_walks``
                                 seed. Names in flight may return any result.
Row operations and               Row operations go on while lookups are           5.3              ``backpressure``
back-pressure                    stopped.
===============================  ===============================================  ===============  ================


----------------------------------------------------------------------------
9 Bank partition
----------------------------------------------------------------------------

9.1 Ports
=========

The partition ``dnm_bank`` is hardened once and placed as ``u_bank0`` to
``u_bank3``, where ``u_bankp`` holds bank p. It has two lookup channels
c = 0 and 1, with ports named ``l0_*`` and ``l1_*``. The ports are listed in
the following table. All are on ``clk``.

=====================  ====  =====  ===============================================
Port                   Dir   Width  Function
=====================  ====  =====  ===============================================
``clk``                in    1      core clock
``rst_n``              in    1      synchronous reset, from the top's core reset
``scan_en``            in    1      scan shift enable
``scan_in``            in    2      scan chain inputs
``scan_out``           out   2      scan chain outputs (0 in RTL, stitched in layout)
``lc_req_valid``       in    1      request on channel c
``lc_req_op``          in    2      operation (section 9.2)
``lc_req_key``         in    36     key (section 3.3), or row address for a row op
``lc_req_id``          in    9      request id, returned unchanged
``lc_rsp_valid``       out   1      response on channel c, one cycle
``lc_rsp_id``          out   9      id of the request
``lc_rsp_hit``         out   1      an entry hits
``lc_rsp_child``       out   14     child node of the hit entry
``lc_rsp_rule``        out   12     rule index of the hit entry
``lc_rsp_rule_valid``  out   1      rule valid of the hit entry
``lc_rsp_wildcard``    out   1      wildcard of the hit entry
``lc_rsp_err``         out   2      [0] corrected error, [1] uncorrectable error
``tbl_valid``          in    1      table bus access
``tbl_we``             in    1      1 write, 0 read
``tbl_addr``           in    4      staging word address
``tbl_wdata``          in    32     write data
``tbl_rvalid``         out   1      read data valid, one cycle
``tbl_rdata``          out   32     read data
=====================  ====  =====  ===============================================

The partition's parameter ``BUCKET_ENTRIES`` (8 or 4) changes the key's split
only, not the ports. The top instantiates it without an override.

9.2 Operations
==============

The operations on one channel are given in the following table. A row
operation uses ``key[9:8]`` as the SRAM in the channel's group and
``key[7:0]`` as the row, and ignores the rest of the key.

=======  ==========  ================================================================
Op       Operation   Effect
=======  ==========  ================================================================
2'b00    lookup      read the key's bucket in the channel's group and answer
2'b01    row write   write the 128-bit staging register to SRAM 4c + ``key[9:8]``
2'b10    row read    load that SRAM row, raw, into the staging register
2'b11    row clear   write 0 to row ``key[7:0]`` of all four SRAMs of the group
=======  ==========  ================================================================

A lookup reads the entries of one bucket (section 4.4) and decodes each of
them. ``rsp_hit`` and the entry fields follow section 5.1 for the one
channel, so an uncorrectable entry never hits. ``rsp_err[0]`` is 1 when a
corrected error was seen in any entry read, and ``rsp_err[1]`` when an
uncorrectable one was. When no entry hits, and for every row operation,
``rsp_hit``, ``rsp_child``, ``rsp_rule``, ``rsp_rule_valid`` and
``rsp_wildcard`` are 0. A row operation also answers with ``rsp_err`` = 0.
The response fields are defined only in the cycle in which ``rsp_valid``
is 1.
The partition has one staging register, shared by the two channels.

9.3 Timing and order
====================

A request is sampled at a rising edge T. The SRAM latches its address at T,
so there is no partition flop in front of the SRAM address, and the other
request fields are registered at T. The response is valid at the port after
edge T+3, for exactly one cycle, for every valid request. Every channel takes
a request every cycle, and its responses come back in request order, so a
lookup sampled before a row write reads the old row and one sampled after it
reads the new. An operation on one channel never disturbs the other channel.

9.4 Table bus
=============

The table bus reaches the staging register. A transfer is sampled at edge T
with ``tbl_valid`` = 1. A write with ``tbl_addr[3:2]`` = 0 stores
``tbl_wdata`` in staging bits ``[32k+31:32k]`` at edge T, with
k = ``tbl_addr[1:0]``. A read returns ``tbl_rvalid`` = 1 after edge T+1,
with the word as it stood after edge T. ``tbl_rvalid`` answers reads only.
Addresses 4 to 15 read 0 and ignore writes.

A row read sampled at edge T loads the staging register at edge T+2, so a
table bus read sampled at T+2 or later returns the new row. The load wins
over a table bus write sampled at the same edge, and that write is lost. A
row write sampled at the same edge as a table bus write stores the staging
contents from before that edge. Row reads on both channels in one cycle
load channel 0's row. Whether a row write sampled before an earlier row
read's load writes the old or the new staging contents is not specified, and
the top never issues one.

9.5 Reset
=========

A request or table bus access sampled while ``rst_n`` is 0 is ignored, so the
partition writes no SRAM, and the requests in its pipeline are dropped.
``rsp_valid`` and ``tbl_rvalid`` are 0 from the first edge with ``rst_n`` = 0.
The SRAM contents and the staging register are kept.
