# Layout settings of the derivative with two coder engines, read over flow/settings.tcl
