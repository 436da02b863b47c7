# ---------------------------------------------------------------------------
# id_patch.pins
# Base nets and register pins that the ID patch joins
# ---------------------------------------------------------------------------

# Patch port      Kind       Base object
apb_paddr[*]      port       apb_paddr[*]
apb_pwrite        port       apb_pwrite
data_next[2]      d_net      u_apb.read_data_q[11]$_DFF_P_
data_next[1]      d_net      u_apb.read_data_q[9]$_DFF_P_
data_next[0]      d_net      u_apb.read_data_q[0]$_DFF_P_
error_next        d_net      u_apb.error$_SDFF_PP0_
data_patched[2]   d_pin      u_apb.read_data_q[11]$_DFF_P_
data_patched[1]   d_pin      u_apb.read_data_q[9]$_DFF_P_
data_patched[0]   d_pin      u_apb.read_data_q[0]$_DFF_P_
error_patched     d_pin      u_apb.error$_SDFF_PP0_
