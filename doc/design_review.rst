Design review
=============

The plan was reviewed against the requirements before design work began.
Each row below is a failing case that was worked through the plan, with the
fix that the specification now carries and the bench run or layout run that
covers it. Runs of the testbench are named by their plusargs. A row marked
open has no passing test or run yet.

Plan review
-----------

==== ============================================ ======== ============================================ ========================================
id    failing case                                 severity fix                                          covered by
==== ============================================ ======== ============================================ ========================================
R1    A bubble with zero symbols slices to 1+1j,   high     A valid bit per decided slot in the          ``test=bubbles``; ``test=reset``
      so every term that touches it is nonzero.             broadcast and in every window copy, reset
      The first 8 slots after reset see stale               with the control registers. A term is zero
      window decisions.                                     when any position is invalid.
R2    Skews 0, 8, 16 and 24: one ``out_valid``     high     ``out_valid`` is the AND of the four bands'  ``test=skews``; ``test=bubbles``
      cannot mark four bands whose slots differ.            valid bits at their lags. A run start or a
                                                            bubble blanks up to four output cycles.
R3    An odd skew change moves stream A to the     high     Each stream reads on a fixed word parity.    ``test=skew_change``; assertion in the
      other word parity while stream B keeps its            The SRAM lag is the even part of the skew    deskew unit
      own, so both need the read port on nine               and an odd skew adds a one-slot register.
      edges.
R4    A preload read frozen by hold lets a         high     The coefficient SRAM, the configuration      ``test=hold_config``
      configuration read of another word land in            interface and the preload run through hold.
      the shadow bank.
R5    A read frozen by hold is followed by a       medium   The deskew SRAM wrapper registers read data  ``test=workload`` on RTL and in gate
      cycle in which the macro drives unknown               on the edge after the read.                  simulation
      data.
R6    Hold held high through reset leaves gated    medium   A clock gate whose group holds reset flops   ``test=reset``
      groups with random valid bits.                        is also enabled while its stage's reset is
                                                            asserted.
R7    A pipelined reset drops a slot or request    medium   Each stage's reset is released with the      ``test=reset``
      in the first cycles after reset.                      first slot that can reach it, so the first
                                                            transfer with ``rst_n`` high is accepted.
R8    Bands at skews 0 and 32 see a preload end    medium   The switch is decided once at the input, on  ``test=switch``
      between the marker's arrival at their                 the first marker after the preload. Each
      multipliers and switch on different frames.           band switches when its slot reaches or
                                                            passes the marker's sequence number.
R9    A 16-bit coefficient write to a memory       low      A coefficient write carries a whole 64-bit   ``test=config``
      without a write mask needs a                          word.
      read-modify-write that collides with the
      preload.
R10   The size table adds four multipliers per     low      A step adds eight complex multipliers.       synthesis record of the cell counts at
      step of ``GROUPS``, but there are eight                                                            each ``GROUPS``
      outputs.
R11   With evenly spaced pins, two scan inputs     low      Inputs are spread over the north half and    the floorplan check in CI
      fall in the south half.                               outputs over the south half.
R12   The deskew column carries about 38 mW        medium   The straps over the deskew column are        static IR drop of the first routed layout
      against a 21 mV drop limit.                           denser than elsewhere.                       (open)
==== ============================================ ======== ============================================ ========================================

Second review
-------------

==== ============================================ ======== ============================================ ========================================
id    failing case                                 severity fix                                          covered by
==== ============================================ ======== ============================================ ========================================
S1    A skew change on the switch marker skips     high     Each band keeps a pending switch and the     ``test=skew_change``
      or repeats the slot that carries the                  marker's sequence number, and switches once
      switch bit, so a band never switches or               when its slot reaches or passes it.
      switches twice.
S2    A skew write that lands between the two      high     The change is decided once at the input on   ``test=skew_change``
      streams' markers moves stream B a frame               a tagged marker, and both streams change
      before stream A, so symbols meet                      after that marker's slot.
      corrections of other slots.
S3    Back-to-back one-word coefficient reads      medium   Every request is at least as long as its     ``test=config``
      need four response words each, so any                 response. Reads are padded, and a short
      response buffer overflows.                            packet gets a one-word error response.
==== ============================================ ======== ============================================ ========================================
