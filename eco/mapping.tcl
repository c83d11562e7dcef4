# Release 4.1 on the routed 4.0 database: each line moves one pin to a net, which is made where it is new.
# Spares take their cells' pin names (AND2x2, OR2x2, BUFx2 and INVx1: A, B, Y; AO21x1: A1, A2, B, Y; SDFHx1: D,
# QN). apb_psel reaches the new logic through a spare buffer, as every port reaches logic, and a second buffer
# before the D of spare_apb1_flop_pclk holds the path from apb_psel above its hold time at FF.
# The nets of 4.0 are the routed netlist's: _010817_ is the QN of u_apb_reset_sync.stage2_q (the synchronized
# presetn, high while the pin is seen high), _048259_ is the AND of the transfer start, _046186_ and _047025_ the
# next states of apb_pready and apb_pslverr.
set eco_connections {
    spare_apb2_inv_0                A   apb_penable
    spare_apb2_inv_0                Y   u_apb_regs.not_penable
    spare_apb2_buf_0                A   apb_psel
    spare_apb2_buf_0                Y   u_apb_regs.psel_buffered
    spare_apb2_and2_0               A   u_apb_regs.psel_buffered
    spare_apb2_and2_0               B   u_apb_regs.not_penable
    spare_apb2_and2_0               Y   u_apb_regs.setup_phase
    spare_apb1_buf_0                A   u_apb_regs.setup_phase
    spare_apb1_buf_0                Y   u_apb_regs.setup_phase_late
    spare_apb1_flop_pclk            D   u_apb_regs.setup_phase_late
    spare_apb2_inv_2                A   spare_apb1_flop_pclk_scan
    spare_apb2_inv_2                Y   u_apb_regs.setup_last
    spare_apb2_or2_0                A   _010817_
    spare_apb2_or2_0                B   u_apb_regs.setup_last
    spare_apb2_or2_0                Y   u_apb_regs.setup_hold
    spare_apb2_ao21_0               A1  u_apb_regs.setup_seen
    spare_apb2_ao21_0               A2  u_apb_regs.setup_hold
    spare_apb2_ao21_0               B   u_apb_regs.setup_phase
    spare_apb2_ao21_0               Y   u_apb_regs.setup_seen_next
    spare_apb2_flop_pclk            D   u_apb_regs.setup_seen_next
    spare_apb2_inv_1                A   spare_apb2_flop_pclk_scan
    spare_apb2_inv_1                Y   u_apb_regs.setup_seen

    _048259_                        Y   u_apb_regs.access
    spare_frontend4_and2_0          A   u_apb_regs.access
    spare_frontend4_and2_0          B   u_apb_regs.setup_seen
    spare_frontend4_and2_0          Y   _012610_
    spare_frontend4_inv_0           A   u_apb_regs.setup_seen
    spare_frontend4_inv_0           Y   u_apb_regs.setup_unseen
    spare_frontend4_and2_1          A   u_apb_regs.access
    spare_frontend4_and2_1          B   u_apb_regs.setup_unseen
    spare_frontend4_and2_1          Y   u_apb_regs.unseen_access
    spare_frontend4_or2_0           A   _046186_
    spare_frontend4_or2_0           B   u_apb_regs.unseen_access
    spare_frontend4_or2_0           Y   u_apb_regs.pready_next
    u_apb_regs.pready_q$_DFF_P_     D   u_apb_regs.pready_next
    spare_frontend4_or2_1           A   _047025_
    spare_frontend4_or2_1           B   u_apb_regs.unseen_access
    spare_frontend4_or2_1           Y   u_apb_regs.pslverr_next
    u_apb_regs.pslverr_q$_DFF_P_    D   u_apb_regs.pslverr_next
}

# the nets that the change adds; every other net that it names is a net of 4.0
set eco_new_nets {
    u_apb_regs.psel_buffered u_apb_regs.not_penable u_apb_regs.setup_phase u_apb_regs.setup_phase_late u_apb_regs.setup_last
    u_apb_regs.setup_hold u_apb_regs.setup_seen u_apb_regs.setup_seen_next u_apb_regs.access
    u_apb_regs.setup_unseen u_apb_regs.unseen_access u_apb_regs.pready_next u_apb_regs.pslverr_next
}

# the register that each spare flip-flop holds, by the name that synthesis of the patched RTL gives it
set eco_registers {
    spare_apb1_flop_pclk            u_apb_regs.setup_last$_SDFF_PP0_
    spare_apb2_flop_pclk            u_apb_regs.setup_seen$_DFF_P_
}
