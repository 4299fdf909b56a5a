# Layout picture of the compact top, with the 5:1 top's units and colours
source flow/mseg_picture.tcl
