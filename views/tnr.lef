VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tnr
  FOREIGN tnr 0 0 ;
  CLASS BLOCK ;
  SIZE 239.76 BY 119.88 ;
  PIN axil_araddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.944 119.796 238.968 119.88 ;
    END
  END axil_araddr[0]
  PIN axil_araddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.016 119.796 146.04 119.88 ;
    END
  END axil_araddr[10]
  PIN axil_araddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.904 119.796 143.928 119.88 ;
    END
  END axil_araddr[11]
  PIN axil_araddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.848 119.796 238.872 119.88 ;
    END
  END axil_araddr[1]
  PIN axil_araddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.136 119.796 143.16 119.88 ;
    END
  END axil_araddr[2]
  PIN axil_araddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.6 119.796 141.624 119.88 ;
    END
  END axil_araddr[3]
  PIN axil_araddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.672 119.796 144.696 119.88 ;
    END
  END axil_araddr[4]
  PIN axil_araddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.616 119.796 143.64 119.88 ;
    END
  END axil_araddr[5]
  PIN axil_araddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.464 119.796 142.488 119.88 ;
    END
  END axil_araddr[6]
  PIN axil_araddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.944 119.796 142.968 119.88 ;
    END
  END axil_araddr[7]
  PIN axil_araddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.52 119.796 143.544 119.88 ;
    END
  END axil_araddr[8]
  PIN axil_araddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.696 119.796 141.72 119.88 ;
    END
  END axil_araddr[9]
  PIN axil_arready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.048 119.796 126.072 119.88 ;
    END
  END axil_arready
  PIN axil_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.088 119.796 125.112 119.88 ;
    END
  END axil_arvalid
  PIN axil_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.752 119.796 238.776 119.88 ;
    END
  END axil_awaddr[0]
  PIN axil_awaddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.712 119.796 143.736 119.88 ;
    END
  END axil_awaddr[10]
  PIN axil_awaddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.576 119.796 144.6 119.88 ;
    END
  END axil_awaddr[11]
  PIN axil_awaddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.656 119.796 238.68 119.88 ;
    END
  END axil_awaddr[1]
  PIN axil_awaddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.768 119.796 144.792 119.88 ;
    END
  END axil_awaddr[2]
  PIN axil_awaddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.792 119.796 141.816 119.88 ;
    END
  END axil_awaddr[3]
  PIN axil_awaddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.288 119.796 144.312 119.88 ;
    END
  END axil_awaddr[4]
  PIN axil_awaddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.48 119.796 144.504 119.88 ;
    END
  END axil_awaddr[5]
  PIN axil_awaddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.272 119.796 142.296 119.88 ;
    END
  END axil_awaddr[6]
  PIN axil_awaddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.656 119.796 142.68 119.88 ;
    END
  END axil_awaddr[7]
  PIN axil_awaddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.424 119.796 143.448 119.88 ;
    END
  END axil_awaddr[8]
  PIN axil_awaddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.176 119.796 142.2 119.88 ;
    END
  END axil_awaddr[9]
  PIN axil_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.512 119.796 124.536 119.88 ;
    END
  END axil_awready
  PIN axil_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.608 119.796 124.632 119.88 ;
    END
  END axil_awvalid
  PIN axil_bready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.664 119.796 125.688 119.88 ;
    END
  END axil_bready
  PIN axil_bresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.992 119.796 233.016 119.88 ;
    END
  END axil_bresp[0]
  PIN axil_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.928 119.796 128.952 119.88 ;
    END
  END axil_bresp[1]
  PIN axil_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.776 119.796 127.8 119.88 ;
    END
  END axil_bvalid
  PIN axil_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.504 119.796 141.528 119.88 ;
    END
  END axil_clk
  PIN axil_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.776 119.796 139.8 119.88 ;
    END
  END axil_rdata[0]
  PIN axil_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.912 119.796 138.936 119.88 ;
    END
  END axil_rdata[10]
  PIN axil_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.432 119.796 138.456 119.88 ;
    END
  END axil_rdata[11]
  PIN axil_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.68 119.796 139.704 119.88 ;
    END
  END axil_rdata[12]
  PIN axil_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.736 119.796 140.76 119.88 ;
    END
  END axil_rdata[13]
  PIN axil_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.296 119.796 139.32 119.88 ;
    END
  END axil_rdata[14]
  PIN axil_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.832 119.796 140.856 119.88 ;
    END
  END axil_rdata[15]
  PIN axil_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.312 119.796 141.336 119.88 ;
    END
  END axil_rdata[16]
  PIN axil_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.888 119.796 141.912 119.88 ;
    END
  END axil_rdata[17]
  PIN axil_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144 119.796 144.024 119.88 ;
    END
  END axil_rdata[18]
  PIN axil_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.04 119.796 143.064 119.88 ;
    END
  END axil_rdata[19]
  PIN axil_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.064 119.796 140.088 119.88 ;
    END
  END axil_rdata[1]
  PIN axil_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.688 119.796 146.712 119.88 ;
    END
  END axil_rdata[20]
  PIN axil_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.4 119.796 146.424 119.88 ;
    END
  END axil_rdata[21]
  PIN axil_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.92 119.796 145.944 119.88 ;
    END
  END axil_rdata[22]
  PIN axil_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.784 119.796 146.808 119.88 ;
    END
  END axil_rdata[23]
  PIN axil_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.728 119.796 145.752 119.88 ;
    END
  END axil_rdata[24]
  PIN axil_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.864 119.796 144.888 119.88 ;
    END
  END axil_rdata[25]
  PIN axil_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.056 119.796 145.08 119.88 ;
    END
  END axil_rdata[26]
  PIN axil_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.384 119.796 144.408 119.88 ;
    END
  END axil_rdata[27]
  PIN axil_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.824 119.796 145.848 119.88 ;
    END
  END axil_rdata[28]
  PIN axil_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.112 119.796 146.136 119.88 ;
    END
  END axil_rdata[29]
  PIN axil_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.024 119.796 129.048 119.88 ;
    END
  END axil_rdata[2]
  PIN axil_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.232 119.796 143.256 119.88 ;
    END
  END axil_rdata[30]
  PIN axil_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.152 119.796 145.176 119.88 ;
    END
  END axil_rdata[31]
  PIN axil_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.6 119.796 129.624 119.88 ;
    END
  END axil_rdata[3]
  PIN axil_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.312 119.796 129.336 119.88 ;
    END
  END axil_rdata[4]
  PIN axil_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.28 119.796 137.304 119.88 ;
    END
  END axil_rdata[5]
  PIN axil_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.872 119.796 139.896 119.88 ;
    END
  END axil_rdata[6]
  PIN axil_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.528 119.796 138.552 119.88 ;
    END
  END axil_rdata[7]
  PIN axil_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.184 119.796 137.208 119.88 ;
    END
  END axil_rdata[8]
  PIN axil_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.256 119.796 140.28 119.88 ;
    END
  END axil_rdata[9]
  PIN axil_rready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.76 119.796 125.784 119.88 ;
    END
  END axil_rready
  PIN axil_rresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.128 119.796 232.152 119.88 ;
    END
  END axil_rresp[0]
  PIN axil_rresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.432 119.796 126.456 119.88 ;
    END
  END axil_rresp[1]
  PIN axil_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.224 119.796 124.248 119.88 ;
    END
  END axil_rst_n
  PIN axil_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.488 119.796 139.512 119.88 ;
    END
  END axil_rvalid
  PIN axil_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.792 119.796 129.816 119.88 ;
    END
  END axil_wdata[0]
  PIN axil_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.92 119.796 133.944 119.88 ;
    END
  END axil_wdata[10]
  PIN axil_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.576 119.796 132.6 119.88 ;
    END
  END axil_wdata[11]
  PIN axil_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.824 119.796 133.848 119.88 ;
    END
  END axil_wdata[12]
  PIN axil_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.688 119.796 134.712 119.88 ;
    END
  END axil_wdata[13]
  PIN axil_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.592 119.796 134.616 119.88 ;
    END
  END axil_wdata[14]
  PIN axil_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.016 119.796 134.04 119.88 ;
    END
  END axil_wdata[15]
  PIN axil_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.808 119.796 143.832 119.88 ;
    END
  END axil_wdata[16]
  PIN axil_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.96 119.796 144.984 119.88 ;
    END
  END axil_wdata[17]
  PIN axil_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.096 119.796 144.12 119.88 ;
    END
  END axil_wdata[18]
  PIN axil_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.08 119.796 142.104 119.88 ;
    END
  END axil_wdata[19]
  PIN axil_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.272 119.796 130.296 119.88 ;
    END
  END axil_wdata[1]
  PIN axil_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.248 119.796 145.272 119.88 ;
    END
  END axil_wdata[20]
  PIN axil_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.632 119.796 145.656 119.88 ;
    END
  END axil_wdata[21]
  PIN axil_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.536 119.796 145.56 119.88 ;
    END
  END axil_wdata[22]
  PIN axil_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.344 119.796 145.368 119.88 ;
    END
  END axil_wdata[23]
  PIN axil_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.752 119.796 142.776 119.88 ;
    END
  END axil_wdata[24]
  PIN axil_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.328 119.796 143.352 119.88 ;
    END
  END axil_wdata[25]
  PIN axil_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.984 119.796 142.008 119.88 ;
    END
  END axil_wdata[26]
  PIN axil_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.848 119.796 142.872 119.88 ;
    END
  END axil_wdata[27]
  PIN axil_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.192 119.796 144.216 119.88 ;
    END
  END axil_wdata[28]
  PIN axil_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.44 119.796 145.464 119.88 ;
    END
  END axil_wdata[29]
  PIN axil_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.984 119.796 130.008 119.88 ;
    END
  END axil_wdata[2]
  PIN axil_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.368 119.796 142.392 119.88 ;
    END
  END axil_wdata[30]
  PIN axil_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.56 119.796 142.584 119.88 ;
    END
  END axil_wdata[31]
  PIN axil_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.888 119.796 129.912 119.88 ;
    END
  END axil_wdata[3]
  PIN axil_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.368 119.796 130.392 119.88 ;
    END
  END axil_wdata[4]
  PIN axil_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.08 119.796 130.104 119.88 ;
    END
  END axil_wdata[5]
  PIN axil_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.176 119.796 130.2 119.88 ;
    END
  END axil_wdata[6]
  PIN axil_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.328 119.796 131.352 119.88 ;
    END
  END axil_wdata[7]
  PIN axil_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.496 119.796 134.52 119.88 ;
    END
  END axil_wdata[8]
  PIN axil_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.4 119.796 134.424 119.88 ;
    END
  END axil_wdata[9]
  PIN axil_wready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.704 119.796 124.728 119.88 ;
    END
  END axil_wready
  PIN axil_wstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.696 119.796 129.72 119.88 ;
    END
  END axil_wstrb[0]
  PIN axil_wstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.464 119.796 130.488 119.88 ;
    END
  END axil_wstrb[1]
  PIN axil_wstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.64 119.796 140.664 119.88 ;
    END
  END axil_wstrb[2]
  PIN axil_wstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.352 119.796 140.376 119.88 ;
    END
  END axil_wstrb[3]
  PIN axil_wvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.8 119.796 124.824 119.88 ;
    END
  END axil_wvalid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.856 119.496 119.88 119.88 ;
    END
  END clk
  PIN out_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 4.992 239.76 5.016 ;
    END
  END out_tdata[0]
  PIN out_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 3.264 239.76 3.288 ;
    END
  END out_tdata[10]
  PIN out_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 5.856 239.76 5.88 ;
    END
  END out_tdata[11]
  PIN out_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 2.304 239.76 2.328 ;
    END
  END out_tdata[12]
  PIN out_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 3.072 239.76 3.096 ;
    END
  END out_tdata[13]
  PIN out_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 3.168 239.76 3.192 ;
    END
  END out_tdata[14]
  PIN out_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 2.688 239.76 2.712 ;
    END
  END out_tdata[15]
  PIN out_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 3.744 239.76 3.768 ;
    END
  END out_tdata[16]
  PIN out_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 2.592 239.76 2.616 ;
    END
  END out_tdata[17]
  PIN out_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 2.784 239.76 2.808 ;
    END
  END out_tdata[18]
  PIN out_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 5.568 239.76 5.592 ;
    END
  END out_tdata[19]
  PIN out_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 7.872 239.76 7.896 ;
    END
  END out_tdata[1]
  PIN out_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 8.064 239.76 8.088 ;
    END
  END out_tdata[2]
  PIN out_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 7.68 239.76 7.704 ;
    END
  END out_tdata[3]
  PIN out_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 7.2 239.76 7.224 ;
    END
  END out_tdata[4]
  PIN out_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 5.472 239.76 5.496 ;
    END
  END out_tdata[5]
  PIN out_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 2.88 239.76 2.904 ;
    END
  END out_tdata[6]
  PIN out_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 2.496 239.76 2.52 ;
    END
  END out_tdata[7]
  PIN out_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 2.976 239.76 3 ;
    END
  END out_tdata[8]
  PIN out_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 2.4 239.76 2.424 ;
    END
  END out_tdata[9]
  PIN out_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 4.416 239.76 4.44 ;
    END
  END out_tlast
  PIN out_tuser
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 5.184 239.76 5.208 ;
    END
  END out_tuser
  PIN out_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 6.144 239.76 6.168 ;
    END
  END out_tvalid
  PIN pix_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.864 0.084 84.888 ;
    END
  END pix_tdata[0]
  PIN pix_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.888 0.084 81.912 ;
    END
  END pix_tdata[10]
  PIN pix_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.696 0.084 81.72 ;
    END
  END pix_tdata[11]
  PIN pix_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.312 0.084 81.336 ;
    END
  END pix_tdata[12]
  PIN pix_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.296 0.084 79.32 ;
    END
  END pix_tdata[13]
  PIN pix_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.584 0.084 79.608 ;
    END
  END pix_tdata[14]
  PIN pix_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.352 0.084 80.376 ;
    END
  END pix_tdata[15]
  PIN pix_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.088 0.084 77.112 ;
    END
  END pix_tdata[16]
  PIN pix_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.392 0.084 79.416 ;
    END
  END pix_tdata[17]
  PIN pix_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.408 0.084 81.432 ;
    END
  END pix_tdata[18]
  PIN pix_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.912 0.084 78.936 ;
    END
  END pix_tdata[19]
  PIN pix_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.96 0.084 84.984 ;
    END
  END pix_tdata[1]
  PIN pix_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.832 0.084 80.856 ;
    END
  END pix_tdata[2]
  PIN pix_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.544 0.084 80.568 ;
    END
  END pix_tdata[3]
  PIN pix_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.64 0.084 80.664 ;
    END
  END pix_tdata[4]
  PIN pix_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.792 0.084 81.816 ;
    END
  END pix_tdata[5]
  PIN pix_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.56 0.084 82.584 ;
    END
  END pix_tdata[6]
  PIN pix_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.176 0.084 82.2 ;
    END
  END pix_tdata[7]
  PIN pix_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.816 0.084 78.84 ;
    END
  END pix_tdata[8]
  PIN pix_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.448 0.084 80.472 ;
    END
  END pix_tdata[9]
  PIN pix_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.064 0.084 68.088 ;
    END
  END pix_tlast
  PIN pix_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.392 0.084 67.416 ;
    END
  END pix_tuser
  PIN pix_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.584 0.084 67.608 ;
    END
  END pix_tvalid
  PIN ref_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.256 0.084 68.28 ;
    END
  END ref_tdata[0]
  PIN ref_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.928 0.084 68.952 ;
    END
  END ref_tdata[10]
  PIN ref_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.824 0.084 73.848 ;
    END
  END ref_tdata[11]
  PIN ref_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.464 0.084 70.488 ;
    END
  END ref_tdata[12]
  PIN ref_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.32 0.084 76.344 ;
    END
  END ref_tdata[13]
  PIN ref_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.736 0.084 68.76 ;
    END
  END ref_tdata[14]
  PIN ref_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.8 0.084 76.824 ;
    END
  END ref_tdata[15]
  PIN ref_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.976 0.084 75 ;
    END
  END ref_tdata[16]
  PIN ref_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.288 0.084 72.312 ;
    END
  END ref_tdata[17]
  PIN ref_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.232 0.084 71.256 ;
    END
  END ref_tdata[18]
  PIN ref_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.48 0.084 72.504 ;
    END
  END ref_tdata[19]
  PIN ref_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.408 0.084 69.432 ;
    END
  END ref_tdata[1]
  PIN ref_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.384 0.084 72.408 ;
    END
  END ref_tdata[2]
  PIN ref_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.136 0.084 71.16 ;
    END
  END ref_tdata[3]
  PIN ref_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.56 0.084 70.584 ;
    END
  END ref_tdata[4]
  PIN ref_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.84 0.084 75.864 ;
    END
  END ref_tdata[5]
  PIN ref_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.896 0.084 76.92 ;
    END
  END ref_tdata[6]
  PIN ref_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.536 0.084 73.56 ;
    END
  END ref_tdata[7]
  PIN ref_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.632 0.084 73.656 ;
    END
  END ref_tdata[8]
  PIN ref_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.28 0.084 77.304 ;
    END
  END ref_tdata[9]
  PIN ref_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.72 0.084 66.744 ;
    END
  END ref_tlast
  PIN ref_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.488 0.084 67.512 ;
    END
  END ref_tuser
  PIN ref_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.296 0.084 67.32 ;
    END
  END ref_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.096 119.796 84.12 119.88 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  236.928 119.796 236.952 119.88 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.56 119.796 238.584 119.88 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.464 119.796 238.488 119.88 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.368 119.796 238.392 119.88 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.272 119.796 238.296 119.88 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.176 119.796 238.2 119.88 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.08 119.796 238.104 119.88 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  237.984 119.796 238.008 119.88 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  237.888 119.796 237.912 119.88 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.728 119.796 85.752 119.88 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.608 119.796 232.632 119.88 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.416 119.796 232.44 119.88 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.8 119.796 232.824 119.88 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.224 119.796 232.248 119.88 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.512 119.796 232.536 119.88 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.704 119.796 232.728 119.88 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.896 119.796 232.92 119.88 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.32 119.796 232.344 119.88 ;
    END
  END scan_out[7]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  230.688 2.151 231.232 117.729 ;
        RECT  219.888 2.151 220.432 117.729 ;
        RECT  209.088 2.151 209.632 117.729 ;
        RECT  198.288 2.151 198.832 117.729 ;
        RECT  187.488 2.151 188.032 117.729 ;
        RECT  176.688 2.151 177.232 117.729 ;
        RECT  165.888 2.151 166.432 117.729 ;
        RECT  155.088 2.151 155.632 117.729 ;
        RECT  144.288 2.151 144.832 117.729 ;
        RECT  133.488 2.151 134.032 117.729 ;
        RECT  122.688 2.151 123.232 117.729 ;
        RECT  111.888 2.151 112.432 117.729 ;
        RECT  101.088 2.151 101.632 117.729 ;
        RECT  90.288 2.151 90.832 117.729 ;
        RECT  79.488 2.151 80.032 117.729 ;
        RECT  68.688 2.151 69.232 117.729 ;
        RECT  57.888 2.151 58.432 117.729 ;
        RECT  47.088 2.151 47.632 117.729 ;
        RECT  36.288 2.151 36.832 117.729 ;
        RECT  25.488 2.151 26.032 117.729 ;
        RECT  14.688 2.151 15.232 117.729 ;
        RECT  3.888 2.151 4.432 117.729 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  231.808 2.151 232.352 117.729 ;
        RECT  221.008 2.151 221.552 117.729 ;
        RECT  210.208 2.151 210.752 117.729 ;
        RECT  199.408 2.151 199.952 117.729 ;
        RECT  188.608 2.151 189.152 117.729 ;
        RECT  177.808 2.151 178.352 117.729 ;
        RECT  167.008 2.151 167.552 117.729 ;
        RECT  156.208 2.151 156.752 117.729 ;
        RECT  145.408 2.151 145.952 117.729 ;
        RECT  134.608 2.151 135.152 117.729 ;
        RECT  123.808 2.151 124.352 117.729 ;
        RECT  113.008 2.151 113.552 117.729 ;
        RECT  102.208 2.151 102.752 117.729 ;
        RECT  91.408 2.151 91.952 117.729 ;
        RECT  80.608 2.151 81.152 117.729 ;
        RECT  69.808 2.151 70.352 117.729 ;
        RECT  59.008 2.151 59.552 117.729 ;
        RECT  48.208 2.151 48.752 117.729 ;
        RECT  37.408 2.151 37.952 117.729 ;
        RECT  26.608 2.151 27.152 117.729 ;
        RECT  15.808 2.151 16.352 117.729 ;
        RECT  5.008 2.151 5.552 117.729 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 2.005 239.76 119.88 ;
    LAYER LVTP ;
     RECT  0 2.005 239.76 119.88 ;
    LAYER RVTN ;
     RECT  0 2.005 239.76 119.88 ;
    LAYER RVTP ;
     RECT  0 2.005 239.76 119.88 ;
    LAYER SLVTN ;
     RECT  0 2.005 239.76 119.88 ;
    LAYER SLVTP ;
     RECT  0 2.005 239.76 119.88 ;
    LAYER M1 ;
     RECT  0 2.005 239.76 119.88 ;
    LAYER M2 ;
     RECT  0 2.005 239.76 119.88 ;
    LAYER M3 ;
     RECT  0 2.005 239.76 119.88 ;
    LAYER M4 ;
     RECT  0 2.005 239.76 119.88 ;
    LAYER M5 ;
     RECT  0 2.005 239.76 119.88 ;
    LAYER M6 ;
     RECT  0 2.005 239.76 119.88 ;
    LAYER M7 ;
     RECT  0 2.005 239.76 119.88 ;
  END
END tnr
END LIBRARY
