# Checks by which an ECO stage on a routed database ends under --no-guess. The ECO's own
# report commands name no scene (STA-1556), and the technology LEF's density rules are not
# checked by the router (DRT-9890). The stage reads net loads and clock slews with both
# corners loaded before it routes, so STA-1556 may come before the route too.
proc hook_open {stage} {
  check_run -allow {STA-1140 STA-1122}
}

proc hook_route {stage} {
  check_run -allow {STA-1556 DRT-9890}
}

proc hook_save {stage} {
  check_run -allow {STA-1556 DRT-9890} {placement power_grid clocked timed routed route_violations setup hold limits}
}
