Block scan pins moved into the channels
=======================================

Run 05 left 4,522 of its 4,540 global-route overflow in two vertical lines
over each tile, where the wires of ``scan_in[i]`` and ``scan_out[i]`` ran from
pins on the outer edge across the tile to the band. Over a tile only M7 is
free, and the router's layer assignment overflowed on M3 and M5 there.

``top_pins.tcl`` now puts both pins of chain i on M5 at the outer edge in the
channel west of tile i (the west edge strip for the first column), so the
wires reach the band down the 10 um channel. The run repeated floorplan,
placement and global route (``make top-place top-congestion top-images``).

=========================  ================  =================
Figure                     Run 05            Run 06
=========================  ================  =================
Overflow, outside the band 4,522 vertical    0
Overflow, bank row         18 horizontal     33 horizontal
Overflow, total            4,540             33
Bank-row cut               44% to 70%        44% to 69%
Setup WNS at global route  -180.6 ps         -205.7 ps
Trial repair, placed       -114.4 -> +1.7    -137.9 -> +2.7 ps
=========================  ================  =================

The worst global-route paths now run inside the stub buffers of the south
tiles (``g_stub_buffer[8]`` read pointer to entry valid, -205.7 ps) with
``scan_en`` given the shift period; the trial setup repair in the sign-off
view closes the placed database again by sizing alone. The 33 horizontal
overflows sit along the band edges over banks 3 to 6, where run 04 and run 05
showed the hottest strips; detailed routing has not been tried.
