fft test block
==============

The fft block is a streaming radix-2² FFT engine that ecofix is proved on.
The full-size block transforms 1024-point frames of 16-bit I and Q samples.
A reduced configuration (64 points, 8 bits) is built in CI.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_sample``
     - in
     - 1
     -
     - Sample clock
   * - ``rst_sample_n``
     - in
     - 1
     - async
     - Reset of the sample domain, low
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, divided by two in mode ``half``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Reset of the core domain, low
   * - ``clk_bus``
     - in
     - 1
     -
     - Register-bus clock
   * - ``rst_bus_n``
     - in
     - 1
     - async
     - Reset of the register-bus domain, low
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - ``clk_sample``
     - Input handshake
   * - ``in_re``, ``in_im``
     - in
     - WIDTH
     - ``clk_sample``
     - Input sample, two's complement
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - ``clk_sample``
     - Output handshake
   * - ``out_re``, ``out_im``
     - out
     - WIDTH
     - ``clk_sample``
     - Output bin, natural order
   * - ``out_last``
     - out
     - 1
     - ``clk_sample``
     - Set with the last bin of a frame
   * - ``bus_valid``, ``bus_write``
     - in
     - 1
     - ``clk_bus``
     - Register access request and direction
   * - ``bus_addr``
     - in
     - 4
     - ``clk_bus``
     - Word address
   * - ``bus_wdata``
     - in
     - 32
     - ``clk_bus``
     - Write data
   * - ``bus_ready``
     - out
     - 1
     - ``clk_bus``
     - Access completes in this cycle
   * - ``bus_rdata``
     - out
     - 32
     - ``clk_bus``
     - Read data, valid with ``bus_ready``
