Arklow-TRA
==========

Arklow-TRA is the HBM3 transaction reassembler of the protocol analyzer. It
takes the tapped commands and bursts of one stack (16 channels, 32
pseudo-channels), pairs and checks them, and hands the trace writer one
time-ordered record stream and a data lane per channel. It is built on ASAP7
for 1.35 GHz as four partitions and a top.

The plan describes how the block is built and derives its sizes. The interface
specification gives what you see at the ports and registers, fully enough to
write a testbench or a trace writer from it. The integration notes give what
the chip must provide around the block and which views exist. The design
review lists the failing cases that were found in the plan and since, their
fixes and the tests that cover them.
The correlation notes give how the wire estimates compare with sign-off's
extraction and why each stage keeps the setup margin it does.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   correlation
