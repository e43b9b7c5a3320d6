VERSION 5.8 ;
DESIGN wbf_ctrl ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
# views/wbf_ctrl/wbf_ctrl.def
