# Every LVT and RVT cell swapped to its SLVT master, which the SLVT check must refuse
/^COMPONENTS /,/^END COMPONENTS/s/^\( *- [^ ]* [A-Za-z0-9_]*_ASAP7_75t_\)[LR] /\1SL /
