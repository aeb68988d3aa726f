{
  "description": "MBIST result held across rst_n and read under done alone, drawn on release 1.4's routed top",
  "result": {
    "map": "u_mbist.mbist_fail_map[{bit}]$_SDFFE_PP0P_",
    "width": 33,
    "fail": "u_mbist.mbist_fail$_SDFFE_PP0P_",
    "reset_source": "u_reset_pipe.top_rst$_DFF_P_",
    "reset_gates": {
      "_35311_": "B",
      "_35312_": "B"
    }
  },
  "status": {
    "pin": "remap49115/C",
    "first": "u_tap.u_status_sync.stage1[0]$_DFF_P_",
    "sync": "u_tap.u_status_sync.q[0]$_DFF_P_",
    "removed": [
      "u_tap.u_status_sync.stage1[0]$_DFF_P_",
      "_34967_",
      "u_tap.u_status_sync.q[0]$_DFF_P_",
      "remap49114"
    ]
  }
}
