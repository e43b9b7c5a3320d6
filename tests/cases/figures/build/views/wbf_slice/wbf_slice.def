VERSION 5.8 ;
DESIGN wbf_slice ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
# views/wbf_slice/wbf_slice.def
