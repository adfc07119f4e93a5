# fails: frozen except
/^except = \[/,/^\]/d
