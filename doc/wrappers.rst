Kit wrappers
============

Every SRAM and clock gate in Enns-CLU is instantiated through a wrapper module, so the RTL above ``rtl/ihp/`` and
``rtl/sky130/`` never names a kit cell or macro. ``make check-kit-names`` holds the RTL to that (see the project
checks). Both folders hold the same module names with the same ports, and a
build picks one of them. The synchronizers (``clu_sync`` and ``clu_reset_sync``) are plain RTL in ``rtl/`` and are
the same for both kits.

Memories
--------

A read requested in cycle n gives ``rd_data`` in cycle n+2 on both kits. The data then stay until the next read.
The macro latches the address at the end of cycle n, drives its output during cycle n+1, and the wrapper's own flop
takes the output at the rising edge that starts cycle n+2.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Use
     - Count
     - IHP macro and tied pins
     - sky130 macro and mapping
     - Read latency
   * - ``clu_sram_2p_256x16``
     - fragment buffer, one per link
     - 24
     - RM_IHPSG13_2P_256x16_c2_bm_bist. Port A writes with ``A_MEN`` = ``A_WEN`` = ``wr_en``, ``A_REN`` = 0 and
       ``A_BM`` all ones, and ``A_DOUT`` is left open. Port B reads with ``B_MEN`` = ``B_REN`` = ``rd_en``,
       ``B_WEN`` = 0, ``B_DIN`` = 0 and ``B_BM`` = 0. ``A_DLY`` and ``B_DLY`` are 1. Every BIST pin of both ports
       (``BIST_CLK``, ``BIST_EN``, ``BIST_MEN``, ``BIST_WEN``, ``BIST_REN``, ``BIST_ADDR``, ``BIST_DIN``,
       ``BIST_BM``) is 0.
     - sky130_sram_1kbyte_1rw1r_32x256_8, low half of the width. Port 0 writes with ``csb0`` = ``!wr_en``,
       ``web0`` = 0, ``wmask0`` = 4'b0011 and the upper 16 data bits at 0, and ``dout0`` is left open. Port 1 reads
       with ``csb1`` = ``!rd_en``, and bits 31:16 of ``dout1`` are left open.
     - 2
   * - ``clu_sram_2p_256x32``
     - output FIFO, two side by side
     - 2
     - RM_IHPSG13_2P_256x32_c2_bm_bist, tied as the 256x16 above with 32-bit data and masks.
     - sky130_sram_1kbyte_1rw1r_32x256_8. Port 0 writes with ``csb0`` = ``!wr_en``, ``web0`` = 0 and ``wmask0`` =
       4'b1111, and ``dout0`` is left open. Port 1 reads with ``csb1`` = ``!rd_en``.
     - 2
   * - ``clu_sram_1p_256x32``
     - status table
     - 2
     - RM_IHPSG13_1P_256x32_c2_bm_bist. ``A_MEN`` = ``en``, ``A_WEN`` = ``en & write``, ``A_REN`` = ``en & !write``,
       and ``A_BM`` repeats each bit of ``wr_byte_en`` over its byte. ``A_DLY`` is 1 and every ``A_BIST_*`` pin is 0.
     - sky130_sram_1kbyte_1rw1r_32x256_8, port 0 only, with ``csb0`` = ``!en``, ``web0`` = ``!write`` and
       ``wmask0`` = ``wr_byte_en``. Port 1 is deselected (``csb1`` = 1, ``addr1`` = 0, ``dout1`` left open).
     - 2

Every enable of the IHP macros is active high. On sky130 the chip selects (``csb0``, ``csb1``) and the write enable
(``web0``) are active low, so the wrappers invert ``wr_en``, ``rd_en``, ``en`` and ``write``. The two-port
wrappers tie ``web0`` to 0, because their port 0 only ever writes and its chip select alone starts a write. The sky130 supply pins
(``vccd1``, ``vssd1``) are tied only when ``USE_POWER_PINS`` is defined.

The IHP macros' clock-to-data is 5.07 ns (256x16), 5.13 ns (1P 256x32) and 5.25 ns (2P 256x32) at the slow corner,
which leaves well under 0.5 ns of the 6.25 ns period. The IHP wrappers therefore have no enable or multiplexer in
front of their read flop. Its clock comes through a ``clu_icg`` whose enable is a one-bit record of the read issued in
the previous cycle (``rd_pending``), so the flop is clocked only in the cycle after a read, and the macro holds its
output between reads. The enable leaves a flop, so it is settled long before the edge. The layout must place the read
flop at the macro's data pins.

The sky130 macro behaves differently. It latches its inputs at the rising edge, drives read data after the falling
edge, and blanks its outputs shortly after every rising edge. Its wrappers gate the read flop with the same record and
clock gate, so that the flop takes the data only after a read, and the held value and the latency match the IHP
wrappers. Every SRAM wrapper therefore has a ``scan_en`` port for its clock gate's ``test_enable``.

Clock gate
----------

``clu_icg`` has the ports ``clk``, ``enable``, ``test_enable`` and ``gclk``. Every owner connects ``test_enable`` to
``scan_en``, so gated registers shift during scan.

.. list-table::
   :header-rows: 1

   * - Kit
     - Cell
     - Pins
   * - IHP SG13G2
     - sg13g2_slgcp_1
     - ``GATE`` = ``enable``, ``SCE`` = ``test_enable``, ``CLK``, ``GCLK``
   * - sky130
     - sky130_fd_sc_hd__sdlclkp_1
     - ``GATE`` = ``enable``, ``SCE`` = ``test_enable``, ``CLK``, ``GCLK``

Synchronizers
-------------

``clu_sync`` is two flops per bit with an asynchronous reset to ``RESET_VALUE``. ``clu_reset_sync`` asserts its
output at once when ``rst_n_in`` falls and releases it at the second rising edge of ``clk`` after ``rst_n_in`` rises.
When ``scan_mode`` is high the output follows ``rst_n_in`` directly, so the tester controls every reset.
