# nets that the strict antenna probe marks on the final GDS of F17, one a line
