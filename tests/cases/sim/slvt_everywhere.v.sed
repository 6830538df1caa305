# Every RVT and LVT cell becomes its SLVT twin.
s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /g
