VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN siamang_rbf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 196992 122040 ) ;
END DESIGN
