# ==========================================================================
# placement_gap.def               Fenced row three row heights above another
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 1350 ) ;
ROW row0 asap7sc7p5t 0 0 N DO 20 BY 1 STEP 54 0 ;
ROW row4 asap7sc7p5t 0 1080 N DO 20 BY 1 STEP 54 0 ;
REGIONS 1 ;
- upper ( 0 1080 ) ( 1080 1350 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 1 ;
- cell INVx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
END COMPONENTS
GROUPS 1 ;
- upper cell + REGION upper ;
END GROUPS
END DESIGN
