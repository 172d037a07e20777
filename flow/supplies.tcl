# buffers added by the placer and the resizer join the supply nets here, ahead of the checks
global_connect
