# 1 GHz grade: the functional constraints with the core clock at 1000 ps and the
# same port budgets, since the wires to the neighbours keep their length
set core_period 1000
source constraints/func.sdc
