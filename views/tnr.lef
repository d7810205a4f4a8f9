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
        RECT  129.312 119.796 129.336 119.88 ;
    END
  END axil_araddr[10]
  PIN axil_araddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.736 119.796 128.76 119.88 ;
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
        RECT  127.2 119.796 127.224 119.88 ;
    END
  END axil_araddr[2]
  PIN axil_araddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.352 119.796 128.376 119.88 ;
    END
  END axil_araddr[3]
  PIN axil_araddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.448 119.796 128.472 119.88 ;
    END
  END axil_araddr[4]
  PIN axil_araddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.872 119.796 127.896 119.88 ;
    END
  END axil_araddr[5]
  PIN axil_araddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.256 119.796 128.28 119.88 ;
    END
  END axil_araddr[6]
  PIN axil_araddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.064 119.796 128.088 119.88 ;
    END
  END axil_araddr[7]
  PIN axil_araddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.16 119.796 128.184 119.88 ;
    END
  END axil_araddr[8]
  PIN axil_araddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.12 119.796 129.144 119.88 ;
    END
  END axil_araddr[9]
  PIN axil_arready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.392 119.796 127.416 119.88 ;
    END
  END axil_arready
  PIN axil_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.816 119.796 126.84 119.88 ;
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
        RECT  128.544 119.796 128.568 119.88 ;
    END
  END axil_awaddr[10]
  PIN axil_awaddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.928 119.796 128.952 119.88 ;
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
        RECT  127.584 119.796 127.608 119.88 ;
    END
  END axil_awaddr[2]
  PIN axil_awaddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.832 119.796 128.856 119.88 ;
    END
  END axil_awaddr[3]
  PIN axil_awaddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.64 119.796 128.664 119.88 ;
    END
  END axil_awaddr[4]
  PIN axil_awaddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.216 119.796 129.24 119.88 ;
    END
  END axil_awaddr[5]
  PIN axil_awaddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.776 119.796 127.8 119.88 ;
    END
  END axil_awaddr[6]
  PIN axil_awaddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.968 119.796 127.992 119.88 ;
    END
  END axil_awaddr[7]
  PIN axil_awaddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.68 119.796 127.704 119.88 ;
    END
  END axil_awaddr[8]
  PIN axil_awaddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.296 119.796 127.32 119.88 ;
    END
  END axil_awaddr[9]
  PIN axil_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.488 119.796 127.512 119.88 ;
    END
  END axil_awready
  PIN axil_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.008 119.796 127.032 119.88 ;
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
        RECT  226.464 119.796 226.488 119.88 ;
    END
  END axil_bresp[0]
  PIN axil_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.36 119.796 123.384 119.88 ;
    END
  END axil_bresp[1]
  PIN axil_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.568 119.796 125.592 119.88 ;
    END
  END axil_bvalid
  PIN axil_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.696 119.796 141.72 119.88 ;
    END
  END axil_clk
  PIN axil_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.008 119.796 139.032 119.88 ;
    END
  END axil_rdata[0]
  PIN axil_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.792 119.796 141.816 119.88 ;
    END
  END axil_rdata[10]
  PIN axil_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.56 119.796 142.584 119.88 ;
    END
  END axil_rdata[11]
  PIN axil_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.736 119.796 140.76 119.88 ;
    END
  END axil_rdata[12]
  PIN axil_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.656 119.796 142.68 119.88 ;
    END
  END axil_rdata[13]
  PIN axil_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.832 119.796 140.856 119.88 ;
    END
  END axil_rdata[14]
  PIN axil_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.944 119.796 142.968 119.88 ;
    END
  END axil_rdata[15]
  PIN axil_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.664 119.796 137.688 119.88 ;
    END
  END axil_rdata[16]
  PIN axil_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.568 119.796 137.592 119.88 ;
    END
  END axil_rdata[17]
  PIN axil_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.232 119.796 143.256 119.88 ;
    END
  END axil_rdata[18]
  PIN axil_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.672 119.796 144.696 119.88 ;
    END
  END axil_rdata[19]
  PIN axil_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.104 119.796 139.128 119.88 ;
    END
  END axil_rdata[1]
  PIN axil_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.208 119.796 146.232 119.88 ;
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
        RECT  143.328 119.796 143.352 119.88 ;
    END
  END axil_rdata[22]
  PIN axil_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.304 119.796 146.328 119.88 ;
    END
  END axil_rdata[23]
  PIN axil_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.152 119.796 145.176 119.88 ;
    END
  END axil_rdata[24]
  PIN axil_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.536 119.796 145.56 119.88 ;
    END
  END axil_rdata[25]
  PIN axil_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.616 119.796 143.64 119.88 ;
    END
  END axil_rdata[26]
  PIN axil_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.576 119.796 144.6 119.88 ;
    END
  END axil_rdata[27]
  PIN axil_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.056 119.796 145.08 119.88 ;
    END
  END axil_rdata[28]
  PIN axil_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.496 119.796 146.52 119.88 ;
    END
  END axil_rdata[29]
  PIN axil_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.424 119.796 131.448 119.88 ;
    END
  END axil_rdata[2]
  PIN axil_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.864 119.796 144.888 119.88 ;
    END
  END axil_rdata[30]
  PIN axil_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.112 119.796 146.136 119.88 ;
    END
  END axil_rdata[31]
  PIN axil_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.224 119.796 136.248 119.88 ;
    END
  END axil_rdata[3]
  PIN axil_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.288 119.796 132.312 119.88 ;
    END
  END axil_rdata[4]
  PIN axil_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.392 119.796 139.416 119.88 ;
    END
  END axil_rdata[5]
  PIN axil_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.256 119.796 140.28 119.88 ;
    END
  END axil_rdata[6]
  PIN axil_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.888 119.796 141.912 119.88 ;
    END
  END axil_rdata[7]
  PIN axil_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.64 119.796 140.664 119.88 ;
    END
  END axil_rdata[8]
  PIN axil_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.544 119.796 140.568 119.88 ;
    END
  END axil_rdata[9]
  PIN axil_rready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.24 119.796 126.264 119.88 ;
    END
  END axil_rready
  PIN axil_rresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  226.56 119.796 226.584 119.88 ;
    END
  END axil_rresp[0]
  PIN axil_rresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.648 119.796 123.672 119.88 ;
    END
  END axil_rresp[1]
  PIN axil_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.688 119.796 122.712 119.88 ;
    END
  END axil_rst_n
  PIN axil_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.984 119.796 130.008 119.88 ;
    END
  END axil_rvalid
  PIN axil_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.016 119.796 134.04 119.88 ;
    END
  END axil_wdata[0]
  PIN axil_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.472 119.796 137.496 119.88 ;
    END
  END axil_wdata[10]
  PIN axil_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.824 119.796 133.848 119.88 ;
    END
  END axil_wdata[11]
  PIN axil_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.96 119.796 132.984 119.88 ;
    END
  END axil_wdata[12]
  PIN axil_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.248 119.796 133.272 119.88 ;
    END
  END axil_wdata[13]
  PIN axil_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.056 119.796 133.08 119.88 ;
    END
  END axil_wdata[14]
  PIN axil_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.152 119.796 133.176 119.88 ;
    END
  END axil_wdata[15]
  PIN axil_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.848 119.796 142.872 119.88 ;
    END
  END axil_wdata[16]
  PIN axil_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.984 119.796 142.008 119.88 ;
    END
  END axil_wdata[17]
  PIN axil_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.752 119.796 142.776 119.88 ;
    END
  END axil_wdata[18]
  PIN axil_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.04 119.796 143.064 119.88 ;
    END
  END axil_wdata[19]
  PIN axil_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.592 119.796 134.616 119.88 ;
    END
  END axil_wdata[1]
  PIN axil_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.192 119.796 144.216 119.88 ;
    END
  END axil_wdata[20]
  PIN axil_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.384 119.796 144.408 119.88 ;
    END
  END axil_wdata[21]
  PIN axil_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.368 119.796 142.392 119.88 ;
    END
  END axil_wdata[22]
  PIN axil_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.96 119.796 144.984 119.88 ;
    END
  END axil_wdata[23]
  PIN axil_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.136 119.796 143.16 119.88 ;
    END
  END axil_wdata[24]
  PIN axil_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.768 119.796 144.792 119.88 ;
    END
  END axil_wdata[25]
  PIN axil_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.272 119.796 142.296 119.88 ;
    END
  END axil_wdata[26]
  PIN axil_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.464 119.796 142.488 119.88 ;
    END
  END axil_wdata[27]
  PIN axil_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.08 119.796 142.104 119.88 ;
    END
  END axil_wdata[28]
  PIN axil_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.48 119.796 144.504 119.88 ;
    END
  END axil_wdata[29]
  PIN axil_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.616 119.796 131.64 119.88 ;
    END
  END axil_wdata[2]
  PIN axil_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.176 119.796 142.2 119.88 ;
    END
  END axil_wdata[30]
  PIN axil_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.904 119.796 143.928 119.88 ;
    END
  END axil_wdata[31]
  PIN axil_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.52 119.796 131.544 119.88 ;
    END
  END axil_wdata[3]
  PIN axil_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.384 119.796 132.408 119.88 ;
    END
  END axil_wdata[4]
  PIN axil_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.936 119.796 135.96 119.88 ;
    END
  END axil_wdata[5]
  PIN axil_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.84 119.796 135.864 119.88 ;
    END
  END axil_wdata[6]
  PIN axil_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.456 119.796 135.48 119.88 ;
    END
  END axil_wdata[7]
  PIN axil_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.28 119.796 137.304 119.88 ;
    END
  END axil_wdata[8]
  PIN axil_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.376 119.796 137.4 119.88 ;
    END
  END axil_wdata[9]
  PIN axil_wready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.024 119.796 129.048 119.88 ;
    END
  END axil_wready
  PIN axil_wstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.48 119.796 132.504 119.88 ;
    END
  END axil_wstrb[0]
  PIN axil_wstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.4 119.796 134.424 119.88 ;
    END
  END axil_wstrb[1]
  PIN axil_wstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.32 119.796 136.344 119.88 ;
    END
  END axil_wstrb[2]
  PIN axil_wstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.992 119.796 137.016 119.88 ;
    END
  END axil_wstrb[3]
  PIN axil_wvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.912 119.796 126.936 119.88 ;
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
        RECT  239.676 16.32 239.76 16.344 ;
    END
  END out_tdata[0]
  PIN out_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 12.672 239.76 12.696 ;
    END
  END out_tdata[10]
  PIN out_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 11.328 239.76 11.352 ;
    END
  END out_tdata[11]
  PIN out_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 10.464 239.76 10.488 ;
    END
  END out_tdata[12]
  PIN out_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 9.984 239.76 10.008 ;
    END
  END out_tdata[13]
  PIN out_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 7.008 239.76 7.032 ;
    END
  END out_tdata[14]
  PIN out_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 7.392 239.76 7.416 ;
    END
  END out_tdata[15]
  PIN out_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 6.336 239.76 6.36 ;
    END
  END out_tdata[16]
  PIN out_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 7.872 239.76 7.896 ;
    END
  END out_tdata[17]
  PIN out_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 6.528 239.76 6.552 ;
    END
  END out_tdata[18]
  PIN out_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 13.344 239.76 13.368 ;
    END
  END out_tdata[19]
  PIN out_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 24 239.76 24.024 ;
    END
  END out_tdata[1]
  PIN out_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 20.544 239.76 20.568 ;
    END
  END out_tdata[2]
  PIN out_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 23.04 239.76 23.064 ;
    END
  END out_tdata[3]
  PIN out_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 24.96 239.76 24.984 ;
    END
  END out_tdata[4]
  PIN out_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 21.792 239.76 21.816 ;
    END
  END out_tdata[5]
  PIN out_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 24.864 239.76 24.888 ;
    END
  END out_tdata[6]
  PIN out_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 22.272 239.76 22.296 ;
    END
  END out_tdata[7]
  PIN out_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 22.08 239.76 22.104 ;
    END
  END out_tdata[8]
  PIN out_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 15.168 239.76 15.192 ;
    END
  END out_tdata[9]
  PIN out_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 13.248 239.76 13.272 ;
    END
  END out_tlast
  PIN out_tuser
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 14.304 239.76 14.328 ;
    END
  END out_tuser
  PIN out_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.676 15.648 239.76 15.672 ;
    END
  END out_tvalid
  PIN pix_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.992 0.084 77.016 ;
    END
  END pix_tdata[0]
  PIN pix_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.16 0.084 80.184 ;
    END
  END pix_tdata[10]
  PIN pix_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.256 0.084 80.28 ;
    END
  END pix_tdata[11]
  PIN pix_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.816 0.084 78.84 ;
    END
  END pix_tdata[12]
  PIN pix_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.528 0.084 78.552 ;
    END
  END pix_tdata[13]
  PIN pix_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.112 0.084 74.136 ;
    END
  END pix_tdata[14]
  PIN pix_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.568 0.084 77.592 ;
    END
  END pix_tdata[15]
  PIN pix_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.608 0.084 76.632 ;
    END
  END pix_tdata[16]
  PIN pix_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.472 0.084 77.496 ;
    END
  END pix_tdata[17]
  PIN pix_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.76 0.084 77.784 ;
    END
  END pix_tdata[18]
  PIN pix_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.048 0.084 78.072 ;
    END
  END pix_tdata[19]
  PIN pix_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.776 0.084 79.8 ;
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
        RECT  0 81.12 0.084 81.144 ;
    END
  END pix_tdata[3]
  PIN pix_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.504 0.084 81.528 ;
    END
  END pix_tdata[4]
  PIN pix_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.336 0.084 78.36 ;
    END
  END pix_tdata[5]
  PIN pix_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.176 0.084 82.2 ;
    END
  END pix_tdata[6]
  PIN pix_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.512 0.084 76.536 ;
    END
  END pix_tdata[7]
  PIN pix_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.456 0.084 75.48 ;
    END
  END pix_tdata[8]
  PIN pix_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.872 0.084 79.896 ;
    END
  END pix_tdata[9]
  PIN pix_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.68 0.084 67.704 ;
    END
  END pix_tlast
  PIN pix_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.744 0.084 63.768 ;
    END
  END pix_tuser
  PIN pix_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.32 0.084 64.344 ;
    END
  END pix_tvalid
  PIN ref_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.856 0.084 77.88 ;
    END
  END ref_tdata[0]
  PIN ref_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.312 0.084 81.336 ;
    END
  END ref_tdata[10]
  PIN ref_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.024 0.084 81.048 ;
    END
  END ref_tdata[11]
  PIN ref_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.008 0.084 79.032 ;
    END
  END ref_tdata[12]
  PIN ref_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.952 0.084 77.976 ;
    END
  END ref_tdata[13]
  PIN ref_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.184 0.084 77.208 ;
    END
  END ref_tdata[14]
  PIN ref_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.392 0.084 79.416 ;
    END
  END ref_tdata[15]
  PIN ref_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.144 0.084 78.168 ;
    END
  END ref_tdata[16]
  PIN ref_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.032 0.084 76.056 ;
    END
  END ref_tdata[17]
  PIN ref_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.792 0.084 81.816 ;
    END
  END ref_tdata[18]
  PIN ref_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.912 0.084 78.936 ;
    END
  END ref_tdata[19]
  PIN ref_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.32 0.084 76.344 ;
    END
  END ref_tdata[1]
  PIN ref_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.976 0.084 75 ;
    END
  END ref_tdata[2]
  PIN ref_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.672 0.084 72.696 ;
    END
  END ref_tdata[3]
  PIN ref_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.552 0.084 75.576 ;
    END
  END ref_tdata[4]
  PIN ref_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.864 0.084 72.888 ;
    END
  END ref_tdata[5]
  PIN ref_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.96 0.084 72.984 ;
    END
  END ref_tdata[6]
  PIN ref_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.784 0.084 74.808 ;
    END
  END ref_tdata[7]
  PIN ref_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.128 0.084 76.152 ;
    END
  END ref_tdata[8]
  PIN ref_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.224 0.084 76.248 ;
    END
  END ref_tdata[9]
  PIN ref_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.488 0.084 67.512 ;
    END
  END ref_tlast
  PIN ref_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.648 0.084 63.672 ;
    END
  END ref_tuser
  PIN ref_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.224 0.084 64.248 ;
    END
  END ref_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.208 119.796 98.232 119.88 ;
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
        RECT  112.224 119.796 112.248 119.88 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  226.656 119.796 226.68 119.88 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  226.848 119.796 226.872 119.88 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  227.136 119.796 227.16 119.88 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  226.944 119.796 226.968 119.88 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  227.04 119.796 227.064 119.88 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  226.752 119.796 226.776 119.88 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  227.232 119.796 227.256 119.88 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  227.328 119.796 227.352 119.88 ;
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
