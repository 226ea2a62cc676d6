# Layout constraints of the 1.06 GHz grade: its functional mode and the layout's additions.
source [file join [file dirname [info script]] rlu_slice.func.sdc]
source [file join [file dirname [info script]] rlu_slice.layout.sdc]
