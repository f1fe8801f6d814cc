# Hand off the func constraints unchanged, tree flag and placement clock included
