# =============================================================================
# floorplan_faults.def : planned floorplan with a bank and a pin misplaced
# =============================================================================
# Bank 2 sits on the core's south edge in place of its slot 35.68 um above
# it, and rst_axi_n is on the west edge in place of the north edge.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gianyar_efc ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 1987660 1904000 ) ;

ROW ROW_0   unithd 10120 10880   N  DO 4277 BY 1 STEP 460 0 ;
ROW ROW_691 unithd 10120 1890400 FS DO 4277 BY 1 STEP 460 0 ;

COMPONENTS 9 ;
  - u_bank\[0\].u_bank.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 525780 46560 ) N ;
  - u_bank\[1\].u_bank.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 525780 515760 ) FS ;
  - u_bank\[2\].u_bank.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1269140 10880 ) N ;
  - u_bank\[3\].u_bank.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1269140 515760 ) FS ;
  - u_bank\[4\].u_bank.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 525780 971160 ) N ;
  - u_bank\[5\].u_bank.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 525780 1440360 ) FS ;
  - u_bank\[6\].u_bank.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1269140 971160 ) N ;
  - u_bank\[7\].u_bank.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1269140 1440360 ) FS ;
  - u_probe.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 35420 51140 ) N ;
END COMPONENTS

PINS 5 ;
  - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
    + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 20010 1000 ) N ;
  - rpt_tdata[0] + NET rpt_tdata[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + PLACED ( 1000 574770 ) N ;
  - s_axil_rvalid + NET s_axil_rvalid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 300150 1903000 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 260130 1000 ) N ;
  - rst_axi_n + NET rst_axi_n + DIRECTION INPUT + USE SIGNAL
    + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + PLACED ( 1000 1700170 ) N ;
END PINS

NETS 5 ;
  - clk_core ( PIN clk_core ) ;
  - rpt_tdata[0] ( PIN rpt_tdata[0] ) ;
  - s_axil_rvalid ( PIN s_axil_rvalid ) ;
  - scan_in[0] ( PIN scan_in[0] ) ;
  - rst_axi_n ( PIN rst_axi_n ) ;
END NETS

END DESIGN
