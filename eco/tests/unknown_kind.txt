swap u_arith.stage_uses[0]$_DFFE_PP_ OAI22x1 u_arith.stage_uses[1]$_DFFE_PP_ OAI21x1
