--connect _25810_/B=u_regs.revision[1]
--connect _25829_/A2=u_regs.revision[0]
--hold u_input.overflow_count,u_input.overflow_count_gray:u_input.overflow_count
--hold u_input.bypass_count,u_input.bypass_count_gray:u_input.bypass_count
