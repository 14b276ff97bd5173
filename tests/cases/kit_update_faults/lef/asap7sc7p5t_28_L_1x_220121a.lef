MACRO FAx1_ASAP7_75t_L
END FAx1_ASAP7_75t_L
MACRO XOR2xp5_ASAP7_75t_L
END XOR2xp5_ASAP7_75t_L
MACRO XOR2x1_ASAP7_75t_L
END XOR2x1_ASAP7_75t_L
