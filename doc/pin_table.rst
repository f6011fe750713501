.. ---------------------------------------------------------------------------
.. pin_table.rst : generated from the routed DEF by scripts/pin_table.py
.. ---------------------------------------------------------------------------
.. Do not edit by hand. Regenerate with make pin-table DEF=<routed DEF>.
.. Source: fpc.def, sha256 6e588ec101425d770f8c4f34015dd2c9756ab261eab6a8ad7b5bdceedbe392fc

The signal pins are listed by edge in the following table. The die outline has
the corners (0.000, 0.000), (0.000, 190.080), (79.974, 190.080), (79.974,
101.520), (141.048, 101.520), (141.048, 0.000) um, and its bounding box is
141.048 x 190.080 um. The notch edges lie at x = 79.974 um (notch east) and y =
101.520 um (notch north). A position is the pin's centre along its edge,
measured from the south-west corner, and a bus is given as one row, from its
first to its last bit along the edge. The bits of a bus are not in bit order
along the edge, and the abstract gives each one. The east, north, notch north
and notch east edges carry no signal pin.

=====  ======================  ===  =====  =====  =================  ===============================
Edge   Pins                    Dir  Layer  Count  Position (um)      Centres x, y (um)
=====  ======================  ===  =====  =====  =================  ===============================
west   ``ret_tdata[47:0]``     in   M4     48     2.028 to 35.340    0.042, 2.028 to 0.042, 35.340
west   ``ret_tvalid``          in   M4     1      16.428             0.042, 16.428
west   ``ret_tready``          out  M4     1      16.620             0.042, 16.620
west   ``rst_n``               in   M4     1      45.036             0.042, 45.036
west   ``clk``                 in   M4     1      64.428             0.042, 64.428
west   ``issue_tvalid``        in   M4     1      87.852             0.042, 87.852
west   ``issue_tag[6:0]``      in   M4     7      87.948 to 88.716   0.042, 87.948 to 0.042, 88.716
west   ``issue_opcode[2:0]``   in   M4     3      88.428 to 89.964   0.042, 88.428 to 0.042, 89.964
west   ``issue_tready``        out  M4     1      88.620             0.042, 88.620
west   ``issue_mode[3:0]``     in   M4     4      88.812 to 90.060   0.042, 88.812 to 0.042, 90.060
west   ``issue_tdata[127:0]``  in   M4     128    89.004 to 102.060  0.042, 89.004 to 0.042, 102.060
west   ``issue_tlast``         in   M4     1      90.156             0.042, 90.156
west   ``issue_tkeep[3:0]``    in   M4     4      90.348 to 90.828   0.042, 90.348 to 0.042, 90.828
south  ``cfg_addr[11:0]``      in   M5     12     2.028 to 69.804    2.028, 0.042 to 69.804, 0.042
south  ``cfg_wdata[31:0]``     in   M5     32     2.220 to 65.484    2.220, 0.042 to 65.484, 0.042
south  ``scan_in[15:0]``       in   M5     16     3.756 to 5.196     3.756, 0.042 to 5.196, 0.042
south  ``scan_en``             in   M5     1      12.396             12.396, 0.042
south  ``scan_out[15:0]``      out  M5     16     62.412 to 63.852   62.412, 0.042 to 63.852, 0.042
south  ``cfg_we``              in   M5     1      63.948             63.948, 0.042
south  ``cfg_rst_n``           in   M5     1      65.580             65.580, 0.042
south  ``cfg_req``             in   M5     1      65.676             65.676, 0.042
south  ``cfg_rdata[31:0]``     out  M5     32     65.772 to 69.420   65.772, 0.042 to 69.420, 0.042
south  ``cfg_clk``             in   M5     1      67.404             67.404, 0.042
south  ``cfg_ack``             out  M5     1      69.900             69.900, 0.042
south  ``vrd_data[31:0]``      out  M5     32     69.996 to 97.164   69.996, 0.042 to 97.164, 0.042
south  ``vrd_valid``           out  M5     1      70.668             70.668, 0.042
=====  ======================  ===  =====  =====  =================  ===============================

The supply pins of the routed DEF are listed in the following table. Straps of
one width and extent at one pitch are given as one row, and shapes shorter than
10 um are counted by net and layer.

===  =====  ==========  ==================  ==========================  ==========  ==================
Net  Layer  Shapes      Width or size (um)  Centres (um)                Pitch (um)  Extent (um)
===  =====  ==========  ==================  ==========================  ==========  ==================
VDD  M9     7 straps    1.000               x 8.100 to 72.900           10.800      y 0.000 to 190.080
VDD  M9     6 straps    1.000               x 83.700 to 137.700         10.800      y 0.000 to 101.020
VDD  M8     26 shapes   0.040 x 0.128       on the west and east edges
VDD  M2     377 shapes  0.018 x 0.018       on the west and east edges
VDD  M1     377 shapes  0.018 x 0.018       on the west and east edges
VSS  M9     8 straps    1.000               x 2.700 to 78.300           10.800      y 0.000 to 190.080
VSS  M9     5 straps    1.000               x 89.100 to 132.300         10.800      y 0.000 to 101.020
VSS  M8     29 shapes   0.040 x 0.128       on the west and east edges
VSS  M2     375 shapes  0.018 x 0.018       on the west and east edges
VSS  M1     375 shapes  0.018 x 0.018       on the west and east edges
===  =====  ==========  ==================  ==========================  ==========  ==================
