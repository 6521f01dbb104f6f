Palila-TTD integration notes
============================

Palila-TTD is delivered as a block for the phased-array ASIC: the top
``palila_ttd`` with eight placements of the hardened partition
``ttd_partition``. These notes list what the chip around it must provide and
what it can rely on. Port timing and packet formats are in the interface
notes.

Element-channel tiles
---------------------

- Each tile row under partition ``i`` reads ``rdo<i>_*``. A tile must keep one
  copy of its element's 128-bit word for each bank and select the copy named by
  ``rdo<i>_bank``. The stream of a new beam arrives before the switch, into the
  bank that is not active, so the switch is only a change of ``rdo<i>_bank``.
- ``rdo<i>_bank`` is a level outside the handshake. It changes in the same
  cycle in all eight partitions, 4 cycles after the strobe is sampled.
- A beat stays on the port until ``rdo<i>_ready`` takes it. Holding
  ``rdo<i>_ready`` low delays ``armed`` and the next beam, and never loses a
  beat.
- After a reset no bank holds valid codes until the first refresh has been
  streamed.

Host
----

- Write the beam table, subband table and calibration words, then send
  ``REFRESH``. Its response means every partition has written the new codes.
  Poll ``STATUS`` until ``armed`` is set before sending the strobe, or send it
  late enough: a strobe that finds ``armed`` clear is dropped and counted.
- A ``REFRESH`` sent while the previous streams run is answered ``BUSY`` and
  must be sent again later.
- The command link is blocking. The host must take every response word.

Clock, reset and test
---------------------

- ``clk`` enters at the south end of the west edge, at 1.2 GHz. There is no
  other clock and no asynchronous input.
- ``rst_n`` is synchronous. One cycle low is enough; it clears no SRAM.
- Scan: eight chains, ``scan_in[c]`` to ``scan_out[c]``, through the top's own
  flip-flops and then partitions 0 to 7. Shift at 100 MHz with ``scan_en`` high.
  The SRAMs are not written while ``scan_en`` is high. Chains through ASAP7
  scan flip-flops invert at every stage, since those cells have only ``QN``.

Power
-----

- VDD and VSS bumps at about 50 um pitch on M9 over the whole block. M8 and M9
  carry only power, and no signal of the chip may cross the block above M7.

Hand-off views
--------------

``make gds-partition views-partition gds-top`` builds the views that
integration needs: the partition's GDS, its LEF abstract and one Liberty view
per corner (SS, TT and FF, each written in a session of its own from the
routed database), the top's merged GDS, and each level's netlist and SPEF
under ``build/<level>/final/``. The SDC of each level and mode is in
``constraints/``. Figures that rest on the SRAMs' typical-only Liberty are
estimates.
