# The accumulator adds M from the register itself, one cycle before the decision follows it
s/^  assign acc_plus_m = acc + m_now;/  assign acc_plus_m = acc + rate_m;/
