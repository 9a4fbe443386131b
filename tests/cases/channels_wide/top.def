VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ijiraq_flt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 802764 422550 ) ;
COMPONENTS 9 ;
- u_slice0 flt_slice + FIRM ( 59994 216270 ) N ;
- u_slice1 flt_slice + FIRM ( 248184 216270 ) N ;
- u_slice2 flt_slice + FIRM ( 440374 216270 ) N ;
- u_slice3 flt_slice + FIRM ( 624564 216270 ) N ;
- u_slice4 flt_slice + FIRM ( 59994 28080 ) FS ;
- u_slice5 flt_slice + FIRM ( 248184 28080 ) FS ;
- u_slice6 flt_slice + FIRM ( 436374 28080 ) FS ;
- u_slice7 flt_slice + FIRM ( 624564 28080 ) FS ;
- buffer_in_channel test_cell + PLACED ( 430000 100000 ) N ;
END COMPONENTS
END DESIGN
