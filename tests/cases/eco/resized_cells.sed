s/^\( *- [^ ]* \(OA332\|AO32\)x[0-9]*\)_ASAP7_75t_[LR] /\1_ASAP7_75t_SL /
