u_array/g_lane\[8\].u_lane/_0161_
u_scalar/_0250_
