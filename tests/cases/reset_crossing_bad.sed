s/^\( *\)ccu_reset_state_sync u_reg_reset_in_main (/\1ccu_reset_sync u_reg_reset_in_main (/
