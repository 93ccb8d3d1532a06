# Triple the typical corner's thin oxide of both devices
s/^\( *\.param sg13g2_lv_[np]mos_toxo *= *\)1\.0*$/\13.0/
