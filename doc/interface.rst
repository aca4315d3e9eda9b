NLC interface
=============

All ports are synchronous to the rising edge of ``clk``. Every input is
sampled by a port register and every output comes from a port register.
Edge numbers below count edges of ``clk``, held or not, unless they are
called open edges.

Ports
-----

================= ===== ===== =============================================
port               dir  width  function
================= ===== ===== =============================================
``clk``            in     1    compute clock, also the scan shift clock
``rst_n``          in     1    synchronous reset, active low
``in_sym``         in   128    equalized symbols, bit ``32*b + 16*p + 8*q + i``
``in_valid``       in     1    the slot carries symbols
``in_frame``       in     1    first slot of a frame
``in_hold``        in     1    gearbox hold, the cycle presents no slot
``out_sym``        out  128    corrected symbols, same bit order
``out_valid``      out    1    all four bands of the output are valid
``cfg_in_data``    in    16    request word
``cfg_in_valid``   in     1    request word present
``cfg_in_first``   in     1    first word of a request packet
``cfg_in_last``    in     1    last word of a request packet
``cfg_out_data``   out   16    response word
``cfg_out_valid``  out    1    response word present
``cfg_out_first``  out    1    first word of a response packet
``cfg_out_last``   out    1    last word of a response packet
``scan_en``        in     1    scan shift enable and clock-gate test enable
``scan_in``        in     8    scan chain inputs
``scan_out``       out    8    scan chain outputs
================= ===== ===== =============================================

In functional operation ``scan_en`` is low and ``scan_in`` is ignored.

Port timing
-----------

================================ ========================== ==============
ports                             budget outside the block   mode
================================ ========================== ==============
``in_sym``, ``in_valid``,         400 ps input delay         func
``in_frame``
``in_hold``, ``rst_n``            500 ps input delay         func
``cfg_in_*``                      550 ps input delay         func
``out_sym``, ``out_valid``        450 ps output delay        func
``cfg_out_*``                     550 ps output delay        func
``scan_in``, ``scan_out``         550 ps                     func
every port                        4.0 ns                     shift
================================ ========================== ==============

The delays count from the mean clock arrival at the registers. Minimum input
delays and output hold requirements are 0 ps. Inputs are driven by
``BUFx2_ASAP7_75t_L`` and outputs load 5 fF.

Symbol stream
-------------

A cycle presents a slot when ``in_hold`` is low. ``in_sym``, ``in_valid`` and
``in_frame`` of a cycle with ``in_hold`` high are ignored. A held sample
freezes the stream on the next edge, so held cycles can come in any pattern,
including long runs.

The output of a slot appears 22 open edges plus the band's skew after it is
sampled, with ``out_valid`` high when the four bands' slots at that aligned
time are all valid. ``out_valid`` is high for exactly one cycle per such
output and low after every edge that follows a held sample. The function,
the skew changes and the coefficient switch are given in the specification
(sections Function, Skew and Coefficient switch).

Configuration packets
---------------------

Requests arrive as 16-bit words with ``cfg_in_valid`` high, the first marked
by ``cfg_in_first`` and the last by ``cfg_in_last`` (both on a one-word
packet). Words of one packet need not be in consecutive cycles. There is no
backpressure. Each request gets exactly one response packet, and responses
leave in request order. Every response is at most as long as its request, so
no backlog can grow.

Header word
~~~~~~~~~~~

======= ====================================================
bits     field
======= ====================================================
15:12    opcode
11:0     argument: register address (7:0) or word address (6:0)
======= ====================================================

========= =================== ======== =========================== ========
opcode     request             length   following words             reply
========= =================== ======== =========================== ========
1          register write       2        data                        1
2          register read        2        any (padding)               2
3          coefficient write    5        data 15:0 to 63:48          1
4          coefficient read     5        any (padding)               5
========= =================== ======== =========================== ========

Argument bits above the address are ignored.

Response
~~~~~~~~

The first response word is a header.

======= ====================================================
bits     field
======= ====================================================
15:12    opcode of the request
11:8     status
7:0      argument bits 7:0 of the request
======= ====================================================

======= ============ ================================================
status   name         meaning
======= ============ ================================================
0        ok           done
1        length       the packet length differs from the opcode's
2        opcode       unknown opcode (0, 5 to 15)
3        address      no such register, a read-only register, or a
                      skew above 32
4        busy         arm while a preload or switch is in progress,
                      or skew write while the band's change is pending
5        aborted      a new first word arrived before the last word
======= ============ ================================================

Where several statuses apply, the first in this order is given: aborted,
opcode, length, address, busy. Unused bits of a written register word are
ignored, so a SKEW write takes bits 5:0 and an ARM write bits 2:0.

A register read with status ok adds one data word. A coefficient read with
status ok adds four data words, bits 15:0 first. Every other response is the
header alone. A request whose status is not ok has no effect.

``cfg_out_first`` marks the header and ``cfg_out_last`` the last word, both
on a one-word response. The words of one response leave in consecutive
cycles.

Response timing
~~~~~~~~~~~~~~~

The header of a response leaves at most 8 cycles after the edge that samples
the request's last word, or in the cycle after the previous response's last
word if that is later.

Malformed packets
~~~~~~~~~~~~~~~~~

* A word with ``cfg_in_first`` starts a packet. If a packet is open, it ends
  there with an ``aborted`` response and no effect.
* A valid word outside a packet and without ``cfg_in_first`` is dropped with
  no response.
* A packet longer or shorter than its opcode's length gets a ``length``
  response.

Registers
---------

======== ========= ==== ======================================================
address   name      acc  fields
======== ========= ==== ======================================================
0 to 3    SKEW0-3   rw   5:0 skew of band 0 to 3, 0 to 32
4         ARM       rw   2:0 coefficient set to switch to
5         STATUS    r    see below
======== ========= ==== ======================================================

Every field is 0 after reset and unused bits read 0.

A SKEW read returns the last accepted value, including one whose change is
still pending. An ARM read returns the last accepted set.

STATUS fields:

====== =====================================================================
bits    field
====== =====================================================================
3:0     skew change pending, one bit per band
4       preload running
5       preload finished, waiting for the switch marker
6       switch marker taken, not all bands switched yet
7       a switch has completed since reset
10:8    active set, valid when bit 7 is set
====== =====================================================================

An ARM write is refused with ``busy`` while any of bits 4 to 6 is set.

STATUS timing:

A STATUS read returns the fields as they stand after the edge that samples its
last word, its read edge, and an ARM or SKEW write is decided on the fields as
they stand after the edge that samples its own last word. Each field changes
once on each of its events. A read edge before the event's window sees the old
value and one at or after the window's end sees the new value. Inside the
window a read may see either, with the fields of one event all old or all new,
and never old again once a read has seen them new. E(k) counts open edges from
the edge that samples the slot named, as in the specification's pipeline, and
A is the edge that samples an accepted ARM write's last word.

========== ================================== ================================
bits        event                              window of read edges
========== ================================== ================================
3:0         an accepted SKEW write sets the    none, every later read sees it
            band's bit                         set
3:0         stream B passes the change         E(20 + s) to before E(22 + s)
            marker and the bit clears, s the   of the change marker
            old skew
4           an accepted ARM write sets it      none, every later read sees it
                                               set
4, 5        the preload ends: bit 4 clears     A + 9 to before A + 12, or to
            and bit 5 sets                     before A + 13 if a coefficient
                                               request's last word is sampled
                                               from A + 1 to A + 8
5, 6        the switch marker is taken: bit 5  the two edges after the edge
            clears and bit 6 sets              that samples the marker
6, 7, 10:8  the last band switches: bit 6      E18 to before E19 of the
            clears, bit 7 sets and bits 10:8   aligned time at which the last
            take the armed set                 band switches
========== ================================== ================================

Bits 10:8 read 0 until the first switch has completed.

STATUS flags of layout revision B1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Layout revision B1 adds two sticky fields to STATUS, made in the metal
layers of revision B. Release 1.0, the 1.2 GHz grade and revision B read 0
in bits 12 and 11, and the rest of this document holds for all four layouts.

====== ========= ============================================================
bits    field     set by
====== ========= ============================================================
11      refused   every response whose status is not ``ok``, including both
                  responses of a one-word packet that aborts an open one
12      dropped   every valid word outside a packet without ``cfg_in_first``
====== ========= ============================================================

Reset clears both fields, together with the events of requests and words
sampled before it, and bits 15:13 still read 0. A STATUS read with status
``ok`` returns both fields and clears them, so each event is returned by
exactly one such read. No other request clears them. This includes a STATUS
read that is refused, which sets bit 11, and a register read of an address
above 5 whose low three bits are 5 (13, 21 and so on), which is refused with
``address``.

Unlike the fields of the STATUS timing table, the two flags have no window.
A STATUS read with read edge R samples and clears them on edge R + 2. It
returns every event that counts before R + 2, and an event that counts on
R + 2 or later is kept for the next read. Events count on the edges below,
with L the edge that samples the word that ends a request (its last word, or
the first word of the packet that aborts it) and D the edge that samples a
dropped word.

================================================ ==================
event                                             counts on edge
================================================ ==================
a response whose status is not ``ok``             L + 2
the same, where the response waits a cycle        L + 3
a dropped word                                    D + 1
================================================ ==================

A response waits a cycle when it is the second response of a one-word packet
that aborts an open one, and when its request ends on the edge after a
request whose response waited. The response of a packet that a STATUS read's
first word aborts therefore counts before that read's R + 2, and the read
returns it. A word dropped on edge R + 1 and a refused request that ends
there are returned by the next read.

Coefficient memory
------------------

Set s (0 to 7) holds words ``16*s`` to ``16*s + 15``. Each word holds four
16-bit coefficients, coefficient j in bits ``16*j + 15`` to ``16*j``, with the
real part in the low byte and the imaginary part in the high byte. The
coefficient of output o (``o = 2*band + polarization``) and group g is
coefficient ``g mod 4`` of word ``16*s + 2*o + g / 4``. With ``GROUPS`` at
most 3 the preload reads words ``16*s + 2*o`` for o from 0 to 7. The memory is
not cleared by reset and holds unknown data at power-up.

Competing requests
------------------

============================================ ================================
case                                          outcome
============================================ ================================
configuration access during a preload         the access goes first, the
                                              preload waits a cycle
coefficient write to a word of the set        order free: the preload may
being preloaded, during the preload           take the old or the new word
coefficient write to the active set           no effect on the active banks
                                              until the set is armed again
ARM during a preload or switch                refused with ``busy``
skew write while the band's change pends      refused with ``busy``
skew write of the band's current value        a change to the same skew,
                                              pending until both streams
                                              pass the change marker
skew write and arm that pick one marker       both act on that marker
request during reset                          dropped, no response
request word in the first cycle after reset   accepted
slot in the first cycle after reset           accepted
============================================ ================================

Deep-skew derivative D
----------------------

Derivative D has the ports, port timing, packets, statuses and STATUS
fields of layout revision B1, flags included, with a wider skew range:

======== ========= ==== ======================================================
address   name      acc  fields
======== ========= ==== ======================================================
0 to 3    SKEW0-3   rw   7:0 skew of band 0 to 3, 0 to 128
======== ========= ==== ======================================================

A SKEW write takes bits 7:0 of its data word, and a value above 128 is
refused with the ``address`` status. A write of 0x85 is therefore refused
and one of 0x80 sets a skew of 128. A SKEW read returns the 8-bit value in
bits 7:0 and 0 in bits 15:8.

The output of a slot appears 22 open edges plus the band's skew after it is
sampled at every skew from 0 to 128, and the STATUS window for the end of a
change, E(20 + s) to before E(22 + s) of the change marker, holds with the
old skew s up to 128.
