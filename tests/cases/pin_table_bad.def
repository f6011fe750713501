# ------------------------------------------------------------------------------
# pin_table_bad.def : L outline without a PINS section
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 190080 ) ( 79974 190080 ) ( 79974 101520 ) ( 141048 101520 ) ( 141048 0 ) ;
COMPONENTS 0 ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
