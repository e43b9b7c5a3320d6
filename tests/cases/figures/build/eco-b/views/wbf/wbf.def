VERSION 5.8 ;
DESIGN wbf ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
# eco-b/views/wbf/wbf.def
