# ============================================================================
# upf_small.def                    Components and supplies of the small UPF case
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
    - u_ca_ctrl.u_enable BUFx2_ASAP7_75t_R ;
    - u_ca_ctrl.u_enable_n INVx1_ASAP7_75t_R ;
    - u_ca.u_input BUFx2_ASAP7_75t_R ;
    - u_ca.g_lane\[0\].u_cost INVx1_ASAP7_75t_R ;
    - load_slew1 BUFx2_ASAP7_75t_R ;
    - u_clamp_cost0.g_bit\[0\].g_or.u_gate OR2x2_ASAP7_75t_R ;
    - u_clamp_scan.g_bit\[0\].g_and.u_gate AND2x2_ASAP7_75t_R ;
    - TAP_0 TAPCELL_ASAP7_75t_R ;
    - TAP_1 TAPCELL_ASAP7_75t_R ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R ;
END COMPONENTS
SPECIALNETS 3 ;
    - VDD ( PIN VDD ) ( u_ca_ctrl.u_enable VDD ) ( u_ca_ctrl.u_enable_n VDD )
      ( u_clamp_cost0.g_bit\[0\].g_or.u_gate VDD ) ( u_clamp_scan.g_bit\[0\].g_and.u_gate VDD ) ( TAP_0 VDD ) + USE POWER
      + ROUTED M1 0 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 ) ;
    - VDD_CA ( PIN VDD_CA ) ( u_ca.u_input VDD ) ( u_ca.g_lane\[0\].u_cost VDD )
      ( load_slew1 VDD ) ( TAP_1 VDD ) ( FILLER_0 VDD ) + USE POWER
      + ROUTED M1 0 + SHAPE FOLLOWPIN ( 0 5000 ) ( 10000 5000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
