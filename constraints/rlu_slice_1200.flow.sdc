# Layout constraints of the 1.2 GHz grade: its functional mode and the layout's additions.
source [file join [file dirname [info script]] rlu_slice_1200.func.sdc]
source [file join [file dirname [info script]] rlu_slice.layout.sdc]
