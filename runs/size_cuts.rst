Size cuts at TXN_DEPTH 16
=========================

The first synthesis at the smallest table depth gave 137,818 cells (see the
sizing record), while one level of about 110,000 synthesized cells is what the
sign-off machine holds on ASAP7. The table was already at the bottom of its
range, so we looked for storage and logic that did not serve the function.

Cause
-----

Two units stood out in the per-unit synthesis runs:

- The link adapters held 15,700 flops, half of them line buffers. Each send
  side kept two whole lines and a 512-bit hold register beside its flit FIFO,
  and every queue stored the full 128-bit header.
- Each tag bank synthesized to about 8,300 cells. The next tag entry was
  built for all four ways and then selected, the bypass compared set numbers
  per way, and the corrected replay registered four corrected ways.

Each flop also costs an inverter, because the kit's scan flops have only an
inverted output and synthesis keeps the register's polarity.

Fix
---

- Adapters: headers are queued in compressed form, whole messages are written
  into one send queue per link with no separate line buffers, at most two
  H_WB are held, and the fabric receive depths are 8, 16 and 8 flits.
- Tag bank: the next entry and the bypass selection are built once for the
  selected way, the corrected replay keeps one half-word register, and data
  registers carry no reset.

Both changes kept the behaviour at the units' ports. The adapters' own unit
tests and the bank's cycle-by-cycle comparison against the previous bank
passed, as did the testbench runs that passed before.

Results
-------

Synthesis at the slow corner with every register kept.

====================  ==================  ==================
Unit                  Before              After
====================  ==================  ==================
Host adapter          8,092 registers     4,605 registers
Fabric adapter        7,657 registers     4,787 registers
Tag bank (each)       about 8,300 cells   about 6,700 cells
Whole block           144,310 cells       126,157 cells
====================  ==================  ==================

The block is still about 15% above what the sign-off machine is known to
hold. The transaction table at 16 entries (29,000 cells) and the eight banks
(54,000) are the largest parts. Not done yet: a three-entry write-back buffer
(about 4,200 cells, but the workload figure then falls to 1999 in the unit
test), and a shorter corrected replay, which needs a change of the bank's
ports.
