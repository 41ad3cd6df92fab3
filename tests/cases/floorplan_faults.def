# =============================================================================
# floorplan_faults.def : planned floorplan with a bank and a pin misplaced
# =============================================================================
# Bank 2 sits on the core's west edge in place of its slot 14.26 um east of
# it, and rst_axi_n is on the west edge in place of the north edge.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gianyar_efc ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 1948100 1857760 ) ;

ROW ROW_0   unithd 10120 10880   N  DO 4191 BY 1 STEP 460 0 ;
ROW ROW_674 unithd 10120 1844160 FS DO 4191 BY 1 STEP 460 0 ;

COMPONENTS 9 ;
  - u_bank\[0\].u_bank.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 24380 39660 ) FN ;
  - u_bank\[1\].u_bank.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1240620 39660 ) N ;
  - u_bank\[2\].u_bank.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10120 495060 ) S ;
  - u_bank\[3\].u_bank.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1240620 495060 ) FS ;
  - u_bank\[4\].u_bank.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 24380 950460 ) FN ;
  - u_bank\[5\].u_bank.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1240620 950460 ) N ;
  - u_bank\[6\].u_bank.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 24380 1405860 ) S ;
  - u_bank\[7\].u_bank.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1240620 1405860 ) FS ;
  - u_probe.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 746580 37340 ) N ;
END COMPONENTS

PINS 5 ;
  - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
    + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 20010 1000 ) N ;
  - rpt_tdata[0] + NET rpt_tdata[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + PLACED ( 1000 475770 ) N ;
  - s_axil_rvalid + NET s_axil_rvalid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 900150 1856760 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 900130 1000 ) N ;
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
