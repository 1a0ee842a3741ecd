# Release 1.1: the two bits of u_arith.stage_uses take each other's next-state logic.
#
# Each bit is an enable register whose D comes from one gate that joins the hold term (the
# shared enable and the register's own QN) with the bit's new value. An exchange keeps each
# register's own QN in its hold term and gives it the other register's new-value logic, so
# the two gates exchange their QN inputs and the two registers their D nets. The cells name
# the D drivers that the layout must have, in any threshold flavour.
#
#        register                          driver    register                          driver
exchange u_arith.stage_uses[0]$_DFFE_PP_   OAI22x1   u_arith.stage_uses[1]$_DFFE_PP_   OAI21x1
