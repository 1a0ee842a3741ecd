# a register without an enable: its own QN does not reach its D driver
exchange u_arith.stage_uses[0]$_DFFE_PP_ OAI22x1 u_arith.stage_valid[1]$_DFF_P_ AND2x2
